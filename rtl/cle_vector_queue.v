// PRB-pair vector queue
module cle_vector_queue #(
  parameter LANES = 2
) (
  input                      clk_core,
  input                      rst_n,
  input                      clear,
  input                      column_valid,
  input      [1:0]           column_stream,
  input      [LANES*128-1:0] column_data,
  input                      push,
  input      [4:0]           push_subband,
  input                      push_first,
  output                     head_valid,
  output     [511:0]         head_vector,
  output     [4:0]           head_subband,
  output                     head_first,
  input                      pop
);

  // Two entries: the covariance copies a vector out when it starts on it
  localparam [1:0] PUSH_COUNT = LANES;

  reg [511:0] vector  [0:1];
  reg [4:0]   subband [0:1];
  reg         first   [0:1];
  reg         write_ptr;
  reg         read_ptr;
  reg [1:0]   count;

  // Write one stream of each lane's vector
  always @(posedge clk_core) begin : write_columns
    integer e;
    integer l;
    integer p;
    integer s;
    for (e = 0; e < 2; e = e + 1) begin
      for (l = 0; l < LANES; l = l + 1) begin
        if (write_ptr + l[0] == e[0]) begin
          for (s = 0; s < 4; s = s + 1) begin
            if (column_valid && column_stream == s[1:0]) begin
              for (p = 0; p < 4; p = p + 1) begin
                vector[e][32*(4*p + s) +: 32] <= column_data[128*l + 32*p +: 32];
              end
            end
          end
          if (push) begin
            subband[e] <= push_subband;
            first[e]   <= l == 0 ? push_first : 1'b0;
          end
        end
      end
    end
  end

  // Track occupancy
  always @(posedge clk_core) begin
    if (!rst_n || clear) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PUSH_COUNT[0];
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      count <= count + (push ? PUSH_COUNT : 2'd0) - (pop ? 2'd1 : 2'd0);
    end
  end

  assign head_valid   = count != 2'd0;
  assign head_vector  = read_ptr ? vector[1] : vector[0];
  assign head_subband = read_ptr ? subband[1] : subband[0];
  assign head_first   = read_ptr ? first[1] : first[0];

  // Arm the checks once a reset has acted
  // A random start leaves state unreset for the first edges. The flag
  // serves the assertions alone, so synthesis drops it.
  reg checks_armed;
  initial checks_armed = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Check occupancy
  always @(posedge clk_core) begin
    if (rst_n && checks_armed && !clear) begin
      assert (!pop || count != 2'd0);
      assert (!push || {1'b0, count} + {1'b0, PUSH_COUNT} <= 3'd2 + (pop ? 3'd1 : 3'd0));
    end
  end

endmodule
