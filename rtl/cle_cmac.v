// Covariance complex multiply-accumulate
module cle_cmac (
  input             clk,
  input      [31:0] row_value,
  input      [31:0] col_value,
  input             acc_first,
  input      [63:0] acc_in,
  output reg [63:0] acc_out
);

  // Register operands
  reg signed [15:0] row_i;
  reg signed [15:0] row_q;
  reg signed [15:0] col_i;
  reg signed [15:0] col_q;

  always @(posedge clk) begin
    row_i <= row_value[15:0];
    row_q <= row_value[31:16];
    col_i <= col_value[15:0];
    col_q <= col_value[31:16];
  end

  // Split the column operand into a signed high and an unsigned low byte
  wire signed [7:0] col_i_high = col_i[15:8];
  wire signed [7:0] col_q_high = col_q[15:8];
  wire signed [8:0] col_i_low  = {1'b0, col_i[7:0]};
  wire signed [8:0] col_q_low  = {1'b0, col_q[7:0]};

  // Form the half products
  reg signed [23:0] ii_high;
  reg signed [23:0] ii_low;
  reg signed [23:0] qq_high;
  reg signed [23:0] qq_low;
  reg signed [23:0] qi_high;
  reg signed [23:0] qi_low;
  reg signed [23:0] iq_high;
  reg signed [23:0] iq_low;

  always @(posedge clk) begin
    ii_high <= row_i * col_i_high;
    ii_low  <= row_i * col_i_low;
    qq_high <= row_q * col_q_high;
    qq_low  <= row_q * col_q_low;
    qi_high <= row_q * col_i_high;
    qi_low  <= row_q * col_i_low;
    iq_high <= row_i * col_q_high;
    iq_low  <= row_i * col_q_low;
  end

  // Sum and round the real and imaginary terms
  wire signed [33:0] real_sum = ({{2{ii_high[23]}}, ii_high, 8'd0} + {{2{qq_high[23]}}, qq_high, 8'd0})
                              + ({{10{ii_low[23]}}, ii_low} + {{10{qq_low[23]}}, qq_low})
                              + 34'sd256;
  wire signed [33:0] imag_sum = ({{2{qi_high[23]}}, qi_high, 8'd0} - {{2{iq_high[23]}}, iq_high, 8'd0})
                              + ({{10{qi_low[23]}}, qi_low} - {{10{iq_low[23]}}, iq_low})
                              + 34'sd256;

  reg [23:0] real_term;
  reg [23:0] imag_term;

  always @(posedge clk) begin
    real_term <= real_sum[32:9];
    imag_term <= imag_sum[32:9];
  end

  // Accumulate onto the stored entry, or start it
  wire [31:0] real_add = {{8{real_term[23]}}, real_term};
  wire [31:0] imag_add = {{8{imag_term[23]}}, imag_term};

  always @(posedge clk) begin
    if (acc_first) begin
      acc_out <= {imag_add, real_add};
    end else begin
      acc_out <= {acc_in[63:32] + imag_add, acc_in[31:0] + real_add};
    end
  end

endmodule
