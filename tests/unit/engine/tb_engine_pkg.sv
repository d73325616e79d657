// Engine bench arithmetic
package tb_engine_pkg;

  int cosine [0:255];
  int sine   [0:255];

  // Form C(p) and S(p) from the quarter wave by quadrant
  function automatic void make_phase_table();
    int quarter [0:64];
    for (int i = 0; i <= 64; i++) begin
      quarter[i] = $rtoi(32767.0 * $sin(2.0 * 3.14159265358979 * i / 256.0) + 0.5);
    end
    for (int p = 0; p < 256; p++) begin
      int step;
      step = p % 64;
      case (p / 64)
        0: begin cosine[p] =  quarter[64 - step]; sine[p] =  quarter[step];      end
        1: begin cosine[p] = -quarter[step];      sine[p] =  quarter[64 - step]; end
        2: begin cosine[p] = -quarter[64 - step]; sine[p] = -quarter[step];      end
        default: begin cosine[p] = quarter[step]; sine[p] = -quarter[64 - step]; end
      endcase
    end
  endfunction

  function automatic longint sat16(input longint x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return x;
  endfunction

  // Multiply a sample by the conjugate of the phase, Q high
  function automatic [31:0] product(input [31:0] sample, input [7:0] phase);
    longint yi, yq, pi, pq;
    yi = $signed(sample[15:0]);
    yq = $signed(sample[31:16]);
    pi = sat16((yi * cosine[phase] + yq * sine[phase] + 16384) >>> 15);
    pq = sat16((yq * cosine[phase] - yi * sine[phase] + 16384) >>> 15);
    return {pq[15:0], pi[15:0]};
  endfunction

  // Stand-in tap word of a drain step, unique for each address
  function automatic [63:0] stub_tap(input int part, input int lane, input int row, input int half);
    reg [63:0] w;
    w[15:0]  = 16'(part * 1024 + lane * 512 + row * 2 + half);
    w[31:16] = 16'(row * 40503 + part * 7 + 16'h5a5a);
    w[47:32] = 16'(half * 32768 + lane * 4096 + part);
    w[63:48] = 16'(row ^ 16'hc3c3);
    return w;
  endfunction

endpackage
