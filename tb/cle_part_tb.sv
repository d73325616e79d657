// Partition bench
`timescale 1ns/1ps
module cle_part_tb;
  import cle_tb_pkg::cle_random;

  localparam real CORE_NS = 0.70765;

  // Edges from the edge that samples a step to the edge that returns it
  localparam int RETURN_EDGES = 6;

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_PAD    = 2'd1;
  localparam logic [1:0] KIND_FLUSH  = 2'd2;
  localparam logic [1:0] KIND_DRAIN  = 2'd3;
  localparam int         FLUSH_STEPS = 320;

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [8:0]   smp_addr = '0;
  logic [127:0] smp_data = '0;
  logic         seq_valid = 1'b0;
  logic [1:0]   seq_kind = '0;
  logic         seq_bank = 1'b0;
  logic [7:0]   seq_row = '0;
  logic [1:0]   seq_stream = '0;
  logic [1:0]   seq_group = '0;
  logic         seq_first = 1'b0;
  logic [7:0]   seq_phase0 = '0;
  logic [7:0]   seq_phase1 = '0;
  logic         seq_lane = 1'b0;
  logic         seq_half = 1'b0;
  logic [47:0]  cfg_shift = '0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [1:0]   ret_valid;
  wire          ret_tap;
  wire  [63:0]  ret_data;
  wire  [3:0]   scan_out;

  cle_part dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_addr   (smp_addr),
    .smp_data   (smp_data),
    .seq_valid  (seq_valid),
    .seq_kind   (seq_kind),
    .seq_bank   (seq_bank),
    .seq_row    (seq_row),
    .seq_stream (seq_stream),
    .seq_group  (seq_group),
    .seq_first  (seq_first),
    .seq_phase0 (seq_phase0),
    .seq_phase1 (seq_phase1),
    .seq_lane   (seq_lane),
    .seq_half   (seq_half),
    .cfg_shift  (cfg_shift),
    .ret_valid  (ret_valid),
    .ret_tap    (ret_tap),
    .ret_data   (ret_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock, each edge scheduled from the start
  initial begin : clock_generator
    longint edges;
    edges = 0;
    forever begin
      #(edges * CORE_NS / 2.0 + CORE_NS / 2.0 - $realtime);
      clk_core = ~clk_core;
      edges = edges + 1;
    end
  end

  // Errors and progress
  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("%t ERROR %s", $realtime, message);
  endtask

  function automatic void note(input string message);
    $display("%t %s", $realtime, message);
  endfunction

  // Expected returns, by the edge that returns them
  typedef struct {
    bit          tap;
    logic [63:0] data;
    bit          check_data;
    int          slot;
  } return_t;

  return_t     expected [longint];
  longint      edge_count = 0;
  longint      products_seen = 0;
  longint      taps_seen = 0;
  logic [63:0] drained [1024];
  bit          started = 1'b0;

  always @(posedge clk_core)
    edge_count = edge_count + 1;

  // Check the return port in the middle of every cycle
  always @(negedge clk_core) begin : return_checker
    return_t want;
    if (started) begin
      if (expected.exists(edge_count)) begin
        want = expected[edge_count];
        expected.delete(edge_count);
        if (want.tap) begin
          taps_seen = taps_seen + 1;
          if (ret_tap !== 1'b1 || ret_valid !== 2'b00)
            fail($sformatf("edge %0d: tap return expected, ret_tap %b ret_valid %b", edge_count, ret_tap, ret_valid));
          drained[want.slot] = ret_data;
        end else begin
          products_seen = products_seen + 1;
          if (ret_valid !== 2'b11 || ret_tap !== 1'b0)
            fail($sformatf("edge %0d: product return expected, ret_valid %b ret_tap %b", edge_count, ret_valid, ret_tap));
          else if (want.check_data && ret_data !== want.data)
            fail($sformatf("edge %0d: products %016h, expected %016h", edge_count, ret_data, want.data));
        end
      end else if (ret_valid !== 2'b00 || ret_tap !== 1'b0) begin
        fail($sformatf("edge %0d: ret_valid %b ret_tap %b with no step to return", edge_count, ret_valid, ret_tap));
      end
    end
  end

  // Product of a sample at phase 0, where C is 32767 and S is 0
  function automatic logic [15:0] product_phase0(input logic [15:0] value);
    longint wide;
    wide = (longint'($signed(value)) * 32767 + 16384) >>> 15;
    if (wide > 32767)
      wide = 32767;
    if (wide < -32768)
      wide = -32768;
    return 16'(wide);
  endfunction

  // Products of stream s of a written row at phase 0, the same in both lanes
  function automatic logic [63:0] products_phase0(input logic [127:0] row, input int s);
    logic [63:0] value;
    value[15:0] = product_phase0(row[32 * s +: 16]);
    value[31:16] = product_phase0(row[32 * s + 16 +: 16]);
    value[63:32] = value[31:0];
    return value;
  endfunction

  // Drive one cycle of inputs, applied on the next edge
  task automatic idle(input int cycles = 1);
    repeat (cycles) begin
      @(negedge clk_core);
      seq_valid = 1'b0;
      smp_valid = 1'b0;
    end
  endtask

  task automatic write_row(input bit bank, input logic [7:0] row, input logic [127:0] data);
    @(negedge clk_core);
    seq_valid = 1'b0;
    smp_valid = 1'b1;
    smp_addr = {bank, row};
    smp_data = data;
    @(negedge clk_core);
    smp_valid = 1'b0;
  endtask

  // A step is sampled on the next edge and returned RETURN_EDGES later
  task automatic step(input logic [1:0] kind, input bit bank, input logic [7:0] row, input logic [1:0] stream,
                      input logic [1:0] group, input bit first, input logic [7:0] phase0, input logic [7:0] phase1,
                      input bit lane, input bit half, input bit check_data, input logic [63:0] data,
                      input int slot);
    return_t r;
    @(negedge clk_core);
    smp_valid = 1'b0;
    seq_valid = 1'b1;
    seq_kind = kind;
    seq_bank = bank;
    seq_row = row;
    seq_stream = stream;
    seq_group = group;
    seq_first = first;
    seq_phase0 = phase0;
    seq_phase1 = phase1;
    seq_lane = lane;
    seq_half = half;
    if (kind == KIND_SAMPLE || kind == KIND_DRAIN) begin
      r.tap = kind == KIND_DRAIN;
      r.data = data;
      r.check_data = check_data;
      r.slot = slot;
      expected[edge_count + 1 + RETURN_EDGES] = r;
    end
  endtask

  // Hold rst_n low for one cycle and forget the returns from its first edge on
  task automatic reset_pulse();
    longint sampled;
    longint dropped[$];
    @(negedge clk_core);
    seq_valid = 1'b0;
    rst_n = 1'b0;
    sampled = edge_count + 1;
    @(negedge clk_core);
    rst_n = 1'b1;
    foreach (expected[e])
      if (e >= sampled)
        dropped.push_back(e);
    foreach (dropped[i])
      expected.delete(dropped[i]);
  endtask

  // Samples of a block, row k holds comb sample k of the four streams
  cle_random   rng;
  logic [127:0] rows [64];
  int          gap_percent = 0;
  bit          flush_first = 1'b0;

  task automatic maybe_stall();
    if (gap_percent > 0 && rng.chance(gap_percent))
      idle(rng.range(1, 4));
  endtask

  // Run the 256 steps of one block of group 0, then the flush
  task automatic run_block(input bit first);
    for (int k = 0; k < 64; k++) begin
      for (int s = 0; s < 4; s++) begin
        maybe_stall();
        step(KIND_SAMPLE, 1'b0, 8'(k), 2'(s), 2'd0, first, 8'(k * 7), 8'(k * 13 + 5), 1'b0, 1'b0, 1'b0, 64'd0, 0);
      end
    end
    for (int f = 0; f < FLUSH_STEPS; f++) begin
      maybe_stall();
      step(KIND_FLUSH, 1'b0, {2'd0, 6'(f / 4)}, 2'(f % 4), 2'd0, flush_first, 8'd0, 8'd0, 1'b0, 1'b0, 1'b0, 64'd0, 0);
    end
    idle(40);
  endtask

  // Drain the 64 rows of group 0 from both tap-profile macros
  task automatic drain_group0();
    for (int lane = 0; lane < 2; lane++)
      for (int row = 0; row < 64; row++)
        for (int half = 0; half < 2; half++)
          step(KIND_DRAIN, 1'b0, 8'(row), 2'd0, 2'd0, 1'b0, 8'd0, 8'd0, lane[0], half[0], 1'b0, 64'd0,
               lane * 128 + row * 2 + half);
    idle(RETURN_EDGES + 4);
  endtask

  initial begin : main
    logic [63:0] first_taps [256];
    logic [63:0] want;
    int          seed;
    int          nonzero;
    int          bad;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    note($sformatf("partition bench, seed %0d", seed));
    cfg_shift = {6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd9, 6'd0};
    repeat (8)
      @(negedge clk_core);
    rst_n = 1'b1;
    idle(4);
    started = 1'b1;

    // Products of written rows at phase 0, with random gaps
    note("part: products at phase 0 against the rounding formula");
    for (int k = 0; k < 64; k++) begin
      for (int j = 0; j < 4; j++)
        rows[k][32 * j +: 32] = rng.next();
      write_row(1'b0, 8'(k), rows[k]);
    end
    gap_percent = 30;
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < 4; s++) begin
        maybe_stall();
        want[15:0] = product_phase0(rows[k][32 * s +: 16]);
        want[31:16] = product_phase0(rows[k][32 * s + 16 +: 16]);
        want[63:32] = want[31:0];
        step(KIND_SAMPLE, 1'b0, 8'(k), 2'(s), 2'd0, 1'b0, 8'd0, 8'd0, 1'b0, 1'b0, 1'b1, want, 0);
      end
    end
    idle(RETURN_EDGES + 4);

    // The pins are registered, so the reset acts from its second cycle and a write there is not taken
    note("part: a chunk-buffer write in the second and third cycles of a reset");
    @(negedge clk_core);
    rst_n = 1'b0;
    @(negedge clk_core);
    smp_valid = 1'b1;
    smp_addr = {1'b0, 8'd3};
    smp_data = ~rows[3];
    @(negedge clk_core);
    smp_addr = {1'b0, 8'd4};
    smp_data = ~rows[4];
    @(negedge clk_core);
    smp_valid = 1'b0;
    rst_n = 1'b1;
    idle(4);
    for (int k = 3; k < 5; k++) begin
      for (int s = 0; s < 4; s++) begin
        want[15:0] = product_phase0(rows[k][32 * s +: 16]);
        want[31:16] = product_phase0(rows[k][32 * s + 16 +: 16]);
        want[63:32] = want[31:0];
        step(KIND_SAMPLE, 1'b0, 8'(k), 2'(s), 2'd0, 1'b0, 8'd0, 8'd0, 1'b0, 1'b0, 1'b1, want, 0);
      end
    end
    idle(RETURN_EDGES + 4);

    // A reset while drain steps are in flight drops their returns
    note("part: rst_n for one cycle with drain steps in flight");
    for (int i = 0; i < 4; i++)
      step(KIND_DRAIN, 1'b0, 8'(i), 2'd0, 2'd0, 1'b0, 8'd0, 8'd0, 1'b0, 1'b0, 1'b0, 64'd0, 1000);
    reset_pulse();
    idle(RETURN_EDGES + 8);

    // The reset is released on the second edge after rst_n rises, so the steps sampled on
    // the first and second edges and the write on the second are not taken, and a step on
    // the third edge is
    note("part: a step on each of the two edges that release the reset and a write on the second are not taken");
    @(negedge clk_core);
    seq_valid = 1'b0;
    smp_valid = 1'b0;
    rst_n = 1'b0;
    @(negedge clk_core);
    rst_n = 1'b1;
    seq_valid = 1'b1;
    seq_kind = KIND_SAMPLE;
    seq_bank = 1'b0;
    seq_row = 8'd6;
    seq_stream = 2'd0;
    seq_group = 2'd0;
    seq_first = 1'b0;
    seq_phase0 = 8'd0;
    seq_phase1 = 8'd0;
    @(negedge clk_core);
    seq_stream = 2'd1;
    smp_valid = 1'b1;
    smp_addr = {1'b0, 8'd7};
    smp_data = ~rows[7];
    @(negedge clk_core);
    seq_valid = 1'b0;
    smp_valid = 1'b0;
    step(KIND_SAMPLE, 1'b0, 8'd5, 2'd0, 2'd0, 1'b0, 8'd0, 8'd0, 1'b0, 1'b0, 1'b1, products_phase0(rows[5], 0), 0);
    idle(RETURN_EDGES + 4);
    for (int s = 0; s < 4; s++)
      step(KIND_SAMPLE, 1'b0, 8'd7, 2'(s), 2'd0, 1'b0, 8'd0, 8'd0, 1'b0, 1'b0, 1'b1, products_phase0(rows[7], s), 0);
    idle(RETURN_EDGES + 4);

    // One block as the first, then the same block added with stalls anywhere
    note("part: a first block, then the same block again with stalls after any stream");
    gap_percent = 0;
    run_block(1'b1);
    drain_group0();
    nonzero = 0;
    for (int i = 0; i < 256; i++) begin
      first_taps[i] = drained[i];
      if (drained[i] != 64'd0)
        nonzero++;
    end
    if (nonzero < 64)
      fail($sformatf("only %0d of 256 drained tap pairs are not zero", nonzero));
    gap_percent = 25;
    run_block(1'b0);
    gap_percent = 0;
    drain_group0();
    bad = 0;
    for (int i = 0; i < 256; i++) begin
      want = {first_taps[i][63:32] << 1, first_taps[i][31:0] << 1};
      if (drained[i] !== want) begin
        bad++;
        if (bad <= 6)
          fail($sformatf("lane %0d row %0d half %0d: taps %016h after two blocks, expected twice %016h",
                         i / 128, (i % 128) / 2, i % 2, drained[i], first_taps[i]));
      end
    end
    note($sformatf("part: %0d tap pairs drained twice, %0d not zero, %0d not doubled", 256, nonzero, bad));

    // Flush steps never reach a tap profile, whatever group and first flag they carry.
    // The block run again as the first must give its first taps exactly, also when
    // its flush steps say first.
    note("part: the block again as the first, its flush steps with seq_first set");
    flush_first = 1'b1;
    run_block(1'b1);
    flush_first = 1'b0;
    drain_group0();
    bad = 0;
    for (int i = 0; i < 256; i++) begin
      if (drained[i] !== first_taps[i]) begin
        bad++;
        if (bad <= 6)
          fail($sformatf("lane %0d row %0d half %0d: taps %016h after a first block whose flush says first, expected %016h",
                         i / 128, (i % 128) / 2, i % 2, drained[i], first_taps[i]));
      end
    end
    note($sformatf("part: %0d tap pairs drained after a flush that says first, %0d changed", 256, bad));

    // The end of that flush is still in the IDFTs and leaves ahead of the next block
    note("part: the block added once more, pushing out the end of the flush that says first");
    gap_percent = 25;
    run_block(1'b0);
    gap_percent = 0;
    drain_group0();
    bad = 0;
    for (int i = 0; i < 256; i++) begin
      want = {first_taps[i][63:32] << 1, first_taps[i][31:0] << 1};
      if (drained[i] !== want) begin
        bad++;
        if (bad <= 6)
          fail($sformatf("lane %0d row %0d half %0d: taps %016h after a flush that says first and a block, expected twice %016h",
                         i / 128, (i % 128) / 2, i % 2, drained[i], first_taps[i]));
      end
    end
    note($sformatf("part: %0d tap pairs drained after a flush that says first and a block, %0d not doubled", 256, bad));

    // The state that a reset leaves in the IDFTs never reaches a tap profile. A block cut
    // by a reset before any of its taps is written adds nothing, and the next block adds once.
    // The reset comes after the block's steps have returned, while no step is in flight.
    note("part: a block cut by a reset, then the block added a third time");
    for (int k = 0; k < 48; k++)
      for (int s = 0; s < 4; s++)
        step(KIND_SAMPLE, 1'b0, 8'(k), 2'(s), 2'd0, 1'b0, 8'(k * 11 + 1), 8'(k * 5 + 9), 1'b0, 1'b0, 1'b0, 64'd0, 0);
    idle(RETURN_EDGES + 4);
    reset_pulse();
    idle(4);
    gap_percent = 25;
    run_block(1'b0);
    gap_percent = 0;
    drain_group0();
    bad = 0;
    for (int i = 0; i < 256; i++) begin
      want = {first_taps[i][63:32] * 3, first_taps[i][31:0] * 3};
      if (drained[i] !== want) begin
        bad++;
        if (bad <= 6)
          fail($sformatf("lane %0d row %0d half %0d: taps %016h after a block cut by a reset, expected three times %016h",
                         i / 128, (i % 128) / 2, i % 2, drained[i], first_taps[i]));
      end
    end
    note($sformatf("part: %0d tap pairs drained after a block cut by a reset, %0d not three times the first", 256, bad));

    idle(20);
    if (expected.size() != 0)
      fail($sformatf("%0d returns never seen", expected.size()));
    note($sformatf("part: %0d product and %0d tap returns checked", products_seen, taps_seen));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("partition bench failed with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    #100000.0;
    $display("%t ERROR watchdog", $realtime);
    $display("BENCH FAIL");
    $error("partition bench did not finish");
    $finish;
  end

endmodule
