// Partition stand-in
module tb_part_stub #(
  parameter PART = 0,
  parameter LANES = 2,
  parameter LATENCY = 8
) (
  input             clk,
  input             smp_valid,
  input      [8:0]  smp_addr,
  input      [127:0] smp_data,
  input             seq_valid,
  input      [1:0]  seq_kind,
  input             seq_bank,
  input      [7:0]  seq_row,
  input      [1:0]  seq_stream,
  input             seq_lane,
  input             seq_half,
  input      [7:0]  seq_phase0,
  input      [7:0]  seq_phase1,
  output     [1:0]  ret_valid,
  output            ret_tap,
  output     [63:0] ret_data
);

  import tb_engine_pkg::*;

  reg         smp_valid_q = 1'b0;
  reg [8:0]   smp_addr_q;
  reg [127:0] smp_data_q;
  reg         seq_valid_q = 1'b0;
  reg [1:0]   seq_kind_q;
  reg         seq_bank_q;
  reg [7:0]   seq_row_q;
  reg [1:0]   seq_stream_q;
  reg         seq_lane_q;
  reg         seq_half_q;
  reg [7:0]   seq_phase0_q;
  reg [7:0]   seq_phase1_q;

  reg [127:0] buffer [0:511];

  reg [1:0]   pipe_valid [0:LATENCY-1];
  reg         pipe_tap   [0:LATENCY-1];
  reg [63:0]  pipe_data  [0:LATENCY-1];

  initial begin
    for (int i = 0; i < LATENCY; i++) begin
      pipe_valid[i] = 2'd0;
      pipe_tap[i] = 1'b0;
    end
  end

  // Register the pins
  always @(posedge clk) begin
    smp_valid_q  <= smp_valid;
    smp_addr_q   <= smp_addr;
    smp_data_q   <= smp_data;
    seq_valid_q  <= seq_valid;
    seq_kind_q   <= seq_kind;
    seq_bank_q   <= seq_bank;
    seq_row_q    <= seq_row;
    seq_stream_q <= seq_stream;
    seq_lane_q   <= seq_lane;
    seq_half_q   <= seq_half;
    seq_phase0_q <= seq_phase0;
    seq_phase1_q <= seq_phase1;
  end

  // Write the chunk buffer, answer the step
  // Sample steps return the lanes' products by the bit-exact formula, drain
  // steps a tap word made from the step's address.
  always @(posedge clk) begin
    reg [31:0] sample;
    if (smp_valid_q) begin
      buffer[smp_addr_q] <= smp_data_q;
    end
    for (int i = LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] <= pipe_valid[i-1];
      pipe_tap[i]   <= pipe_tap[i-1];
      pipe_data[i]  <= pipe_data[i-1];
    end
    pipe_valid[0] <= 2'd0;
    pipe_tap[0]   <= 1'b0;
    pipe_data[0]  <= 64'd0;
    if (seq_valid_q && seq_kind_q == 2'd0) begin
      sample = buffer[{seq_bank_q, seq_row_q}][32*seq_stream_q +: 32];
      pipe_valid[0] <= LANES == 2 ? 2'b11 : 2'b01;
      pipe_data[0]  <= {LANES == 2 ? product(sample, seq_phase1_q) : 32'd0, product(sample, seq_phase0_q)};
    end
    if (seq_valid_q && seq_kind_q == 2'd3) begin
      pipe_tap[0]  <= 1'b1;
      pipe_data[0] <= stub_tap(PART, seq_lane_q, seq_row_q, seq_half_q);
    end
  end

  assign ret_valid = pipe_valid[LATENCY-1];
  assign ret_tap   = pipe_tap[LATENCY-1];
  assign ret_data  = pipe_data[LATENCY-1];

endmodule
