// Sequence store and broadcast
module cle_seq_store #(
  parameter LANES = 2
) (
  input              clk_core,
  input              rst_n,
  input              busy,
  input              store_write,
  input      [2:0]   store_hyp,
  input      [6:0]   store_row,
  input      [127:0] store_data,
  output             store_accept,
  input      [47:0]  cfg_offset,
  input              step_valid,
  input      [1:0]   step_kind,
  input              step_bank,
  input      [7:0]   step_row,
  input      [1:0]   step_stream,
  input      [1:0]   step_group,
  input              step_first,
  input              step_lane,
  input              step_half,
  input              step_read,
  input      [10:0]  step_sample,
  output reg         seq_valid,
  output reg [1:0]   seq_kind,
  output reg         seq_bank,
  output reg [7:0]   seq_row,
  output reg [1:0]   seq_stream,
  output reg [1:0]   seq_group,
  output reg         seq_first,
  output     [7:0]   seq_phase0,
  output     [7:0]   seq_phase1,
  output reg         seq_lane,
  output reg         seq_half
);

  // Hypothesis h lives in macro h mod 4, rows (h div 4) x 128 + k div 16
  // The two lanes' hypotheses are then in different macros and read together.
  wire [2:0] step_hyp [0:1];
  wire [2:0] c_hyp    [0:1];
  reg  [1:0] c_group;

  generate
    if (LANES == 2) begin : g_two_lanes
      assign step_hyp[0] = {step_group, 1'b0};
      assign step_hyp[1] = {step_group, 1'b1};
      assign c_hyp[0]    = {c_group, 1'b0};
      assign c_hyp[1]    = {c_group, 1'b1};
    end else begin : g_one_lane
      assign step_hyp[0] = {1'b0, step_group};
      assign step_hyp[1] = {1'b0, step_group};
      assign c_hyp[0]    = {1'b0, c_group};
      assign c_hyp[1]    = {1'b0, c_group};
    end
  endgenerate

  wire write = store_write && !busy;

  assign store_accept = !busy;

  // Read both lanes' rows, or write a row from the ring
  reg  [3:0]   macro_read;
  wire [127:0] macro_rd [0:3];

  always @* begin : select_macros
    integer m;
    integer l;
    macro_read = 4'd0;
    for (m = 0; m < 4; m = m + 1) begin
      for (l = 0; l < LANES; l = l + 1) begin
        if (step_valid && step_read && step_hyp[l][1:0] == m[1:0]) begin
          macro_read[m] = 1'b1;
        end
      end
    end
  end

  wire [7:0] read_addr  = {step_hyp[0][2], step_sample[10:4]};
  wire [7:0] write_addr = {store_hyp[2], store_row};

  genvar gm;
  generate
    for (gm = 0; gm < 4; gm = gm + 1) begin : g_macro
      localparam [1:0] MACRO = gm;

      wire macro_write = write && store_hyp[1:0] == MACRO;

      cle_sram_256x128 u_sram (
        .clk   (clk_core),
        .ce    (macro_read[gm] || macro_write),
        .we    (macro_write),
        .addr  (write ? write_addr : read_addr),
        .wdata (store_data),
        .rdata (macro_rd[gm])
      );
    end
  endgenerate

  // Arm the checks once a reset has acted
  // A random start leaves state unreset for the first edges. The flag
  // serves the assertions alone, so synthesis drops it.
  reg checks_armed;
  initial checks_armed = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Check that a ring write never meets a step's read
  always @(posedge clk_core) begin
    if (rst_n && checks_armed) begin
      assert (!(write && macro_read != 4'd0));
    end
  end

  // Carry the step to the store output register
  reg        c_valid;
  reg [1:0]  c_kind;
  reg        c_bank;
  reg [7:0]  c_row;
  reg [1:0]  c_stream;
  reg        c_first;
  reg        c_lane;
  reg        c_half;
  reg        c_read;
  reg [3:0]  c_byte;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_read  <= 1'b0;
    end else begin
      c_valid <= step_valid;
      c_read  <= step_valid && step_read;
    end
    c_kind   <= step_kind;
    c_bank   <= step_bank;
    c_row    <= step_row;
    c_stream <= step_stream;
    c_group  <= step_group;
    c_first  <= step_first;
    c_lane   <= step_lane;
    c_half   <= step_half;
    c_byte   <= step_sample[3:0];
  end

  // Register each lane's row and its offset ramp
  // A row holds 16 comb samples and is read once for them, at the first
  // stream of the first sample; the steps between use the registered row.
  reg [127:0] lane_row  [0:LANES-1];
  reg [5:0]   lane_ramp [0:LANES-1];
  reg [1:0]   d_kind;
  reg         d_valid;
  reg         d_bank;
  reg [7:0]   d_row;
  reg [1:0]   d_stream;
  reg [1:0]   d_group;
  reg         d_first;
  reg         d_lane;
  reg         d_half;
  reg [3:0]   d_byte;

  always @(posedge clk_core) begin : register_rows
    integer l;
    for (l = 0; l < LANES; l = l + 1) begin
      if (c_read) begin
        lane_row[l] <= macro_rd[c_hyp[l][1:0]];
      end
      lane_ramp[l] <= cfg_offset[6*c_hyp[l] +: 6] * c_row[5:0];
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
    d_kind   <= c_kind;
    d_bank   <= c_bank;
    d_row    <= c_row;
    d_stream <= c_stream;
    d_group  <= c_group;
    d_first  <= c_first;
    d_lane   <= c_lane;
    d_half   <= c_half;
    d_byte   <= c_byte;
  end

  // Subtract the ramp from the stored phase
  reg [7:0] phase0;

  always @(posedge clk_core) begin
    phase0 <= lane_row[0][8*d_byte +: 8] - {lane_ramp[0], 2'd0};
  end

  assign seq_phase0 = phase0;

  generate
    if (LANES == 2) begin : g_phase1
      reg [7:0] phase1;

      always @(posedge clk_core) begin
        phase1 <= lane_row[LANES-1][8*d_byte +: 8] - {lane_ramp[LANES-1], 2'd0};
      end

      assign seq_phase1 = phase1;
    end else begin : g_no_phase1
      assign seq_phase1 = 8'd0;
    end
  endgenerate

  // Register the broadcast
  always @(posedge clk_core) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
    end else begin
      seq_valid <= d_valid;
    end
    seq_kind   <= d_kind;
    seq_bank   <= d_bank;
    seq_row    <= d_row;
    seq_stream <= d_stream;
    seq_group  <= d_group;
    seq_first  <= d_first;
    seq_lane   <= d_lane;
    seq_half   <= d_half;
  end

endmodule
