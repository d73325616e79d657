// Partition control bench
`timescale 1ns/1ps
module cle_part_control_tb;
  import cle_tb_pkg::cle_random;

  localparam real CORE_NS = 0.70765;

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_FLUSH  = 2'd2;
  localparam logic [1:0] KIND_DRAIN  = 2'd3;
  localparam int         FLUSH_STEPS = 320;

  // Phases of the rows read around resets
  localparam logic [7:0] ROW_PHASE0 = 8'd45;
  localparam logic [7:0] ROW_PHASE1 = 8'd170;

  // Edges that the first return may take before it counts as lost
  localparam int FIRST_RETURN_LIMIT = 16;

  // Result slots: tap pairs by lane, row and half, then products
  localparam int TAP_SLOTS     = 1024;
  localparam int PRODUCT_SLOTS = 1024;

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

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%t %s", $realtime, message);
  endfunction

  // Steps in flight, in the order of their sampling edges
  typedef struct {
    bit     tap;
    longint sampled;
    int     slot;
  } pending_t;

  pending_t    pending [$];
  longint      edge_count = 0;
  longint      latency = -1;
  longint      returns_seen = 0;
  bit          checking = 1'b0;
  logic [63:0] returned [TAP_SLOTS + PRODUCT_SLOTS];

  always @(posedge clk_core)
    edge_count = edge_count + 1;

  // Match every return to the oldest step in flight, at one fixed latency
  always @(negedge clk_core) begin : return_checker
    pending_t head;
    longint   limit;
    if (checking) begin
      if (ret_valid !== 2'b00 || ret_tap !== 1'b0) begin
        if (pending.size() == 0) begin
          fail($sformatf("edge %0d: ret_valid %b ret_tap %b with no step in flight", edge_count, ret_valid, ret_tap));
        end else begin
          head = pending.pop_front();
          if (latency < 0) begin
            latency = edge_count - head.sampled;
            note($sformatf("first return %0d edges after its step", latency));
          end else if (edge_count - head.sampled != latency) begin
            fail($sformatf("edge %0d: return of the step sampled on edge %0d after %0d edges, not %0d",
                           edge_count, head.sampled, edge_count - head.sampled, latency));
          end
          if (head.tap && (ret_tap !== 1'b1 || ret_valid !== 2'b00))
            fail($sformatf("edge %0d: tap return expected, ret_tap %b ret_valid %b", edge_count, ret_tap, ret_valid));
          if (!head.tap && (ret_valid !== 2'b11 || ret_tap !== 1'b0))
            fail($sformatf("edge %0d: product return expected, ret_valid %b ret_tap %b", edge_count, ret_valid, ret_tap));
          returned[head.slot] = ret_data;
          returns_seen = returns_seen + 1;
        end
      end else if (pending.size() != 0) begin
        limit = latency < 0 ? FIRST_RETURN_LIMIT : latency;
        if (edge_count - pending[0].sampled > limit) begin
          fail($sformatf("edge %0d: no return for the step sampled on edge %0d", edge_count, pending[0].sampled));
          void'(pending.pop_front());
        end
      end
    end
  end

  // Start an input cycle, applied on the next edge
  task automatic next_cycle();
    @(negedge clk_core);
    seq_valid = 1'b0;
    smp_valid = 1'b0;
  endtask

  task automatic idle(input int cycles = 1);
    repeat (cycles)
      next_cycle();
  endtask

  // Drive pins within the current cycle
  function automatic void drive_write(input bit bank, input logic [7:0] row, input logic [127:0] data);
    smp_valid = 1'b1;
    smp_addr = {bank, row};
    smp_data = data;
  endfunction

  function automatic void drive_step(input logic [1:0] kind, input bit bank, input logic [7:0] row,
                                     input logic [1:0] stream, input logic [1:0] group, input bit first,
                                     input logic [7:0] phase0, input logic [7:0] phase1, input bit lane,
                                     input bit half);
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
  endfunction

  // Expect a return for a step sampled on the next edge
  function automatic void expect_return(input bit tap, input int slot);
    pending_t entry;
    entry.tap = tap;
    entry.sampled = edge_count + 1;
    entry.slot = slot;
    pending.push_back(entry);
  endfunction

  // Forget the steps whose return would fall on or after the edge where a reset first acts
  function automatic void drop_from(input longint reset_edge);
    pending_t kept [$];
    foreach (pending[i])
      if (latency >= 0 && pending[i].sampled + latency < reset_edge)
        kept.push_back(pending[i]);
    pending = kept;
  endfunction

  task automatic write_row(input bit bank, input logic [7:0] row, input logic [127:0] data);
    next_cycle();
    drive_write(bank, row, data);
  endtask

  task automatic sample_step(input bit bank, input logic [7:0] row, input logic [1:0] stream, input logic [1:0] group,
                             input bit first, input logic [7:0] phase0, input logic [7:0] phase1, input int slot);
    next_cycle();
    drive_step(KIND_SAMPLE, bank, row, stream, group, first, phase0, phase1, 1'b0, 1'b0);
    expect_return(1'b0, TAP_SLOTS + slot);
  endtask

  task automatic flush_step(input int index, input logic [1:0] group, input bit first);
    next_cycle();
    drive_step(KIND_FLUSH, 1'b0, {2'd0, 6'(index / 4)}, 2'(index % 4), group, first, 8'd0, 8'd0, 1'b0, 1'b0);
  endtask

  task automatic drain_step(input logic [7:0] row, input bit lane, input bit half);
    next_cycle();
    drive_step(KIND_DRAIN, 1'b0, row, 2'd0, 2'd0, 1'b0, 8'd0, 8'd0, lane, half);
    expect_return(1'b1, lane * 512 + row * 2 + half);
  endtask

  // Comb samples of a block in bank 0, and each group's phases
  cle_random    rng;
  logic [127:0] block_rows [64];

  function automatic logic [7:0] phase_of(input int group, input int lane, input int k);
    return 8'((2 * group + lane) * 37 + k * (5 + 2 * group + lane));
  endfunction

  // Idle cycles after step i of a paused run, 1 to 8
  int pause_base = -1;

  function automatic int pause_after(input int i);
    return pause_base < 0 ? 0 : 1 + (i + pause_base) % 8;
  endfunction

  // Run the 256 steps of a block of one group
  task automatic run_block(input int group, input bit first);
    for (int k = 0; k < 64; k++)
      for (int s = 0; s < 4; s++) begin
        sample_step(1'b0, 8'(k), 2'(s), 2'(group), first, phase_of(group, 0, k), phase_of(group, 1, k), 0);
        idle(pause_after(k * 4 + s));
      end
  endtask

  // Flush, with the given first flag and the group changing every 16 steps when cycled
  task automatic run_flush(input bit first, input bit cycle_groups);
    for (int f = 0; f < FLUSH_STEPS; f++) begin
      flush_step(f, cycle_groups ? 2'(f / 16) : 2'd0, first);
      idle(pause_after(256 + f));
    end
    idle(40);
  endtask

  // Drain every row of the given groups from both tap-profile macros
  task automatic drain_groups(input int low, input int high);
    for (int lane = 0; lane < 2; lane++)
      for (int group = low; group <= high; group++)
        for (int tap = 0; tap < 64; tap++)
          for (int half = 0; half < 2; half++)
            drain_step(8'(group * 64 + tap), lane[0], half[0]);
    idle(FIRST_RETURN_LIMIT + 4);
  endtask

  // Compare drained taps of groups low to high with a multiple of a saved copy
  function automatic int compare_taps(input logic [63:0] saved [TAP_SLOTS], input int low, input int high,
                                      input int factor, input string label);
    logic [63:0] want;
    int          slot;
    int          bad;
    bad = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int row = low * 64; row < (high + 1) * 64; row++)
        for (int half = 0; half < 2; half++) begin
          slot = lane * 512 + row * 2 + half;
          want = {32'(saved[slot][63:32] * factor), 32'(saved[slot][31:0] * factor)};
          if (returned[slot] !== want) begin
            bad++;
            if (bad <= 6)
              fail($sformatf("%s: lane %0d row %0d half %0d taps %016h, expected %0d times %016h", label, lane, row,
                             half, returned[slot], factor, saved[slot]));
          end
        end
    return bad;
  endfunction

  function automatic int count_nonzero(input int low, input int high);
    int count;
    count = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int row = low * 64; row < (high + 1) * 64; row++)
        for (int half = 0; half < 2; half++)
          if (returned[lane * 512 + row * 2 + half] != 64'd0)
            count++;
    return count;
  endfunction

  initial begin : main
    logic [127:0] reset_rows [48];
    logic [63:0]  products [48][4];
    logic [63:0]  saved [TAP_SLOTS];
    int           target [$];
    int           taken [$];
    int           row;
    int           bad;
    int           nonzero;
    int           seed;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    note($sformatf("partition control bench, seed %0d", seed));
    cfg_shift = {6'd3, 6'd60, 6'd17, 6'd0, 6'd41, 6'd9, 6'd22, 6'd5};

    // Power-up reset
    repeat (4)
      @(negedge clk_core);
    checking = 1'b1;
    repeat (4)
      @(negedge clk_core);
    rst_n = 1'b1;
    idle(4);

    // Fill the block rows in bank 0 and the reset rows in bank 1
    note("control: writing 64 block rows and 48 reset rows");
    for (int k = 0; k < 64; k++) begin
      for (int j = 0; j < 4; j++)
        block_rows[k][32 * j +: 32] = rng.next();
      write_row(1'b0, 8'(k), block_rows[k]);
    end
    for (int r = 0; r < 48; r++) begin
      for (int j = 0; j < 4; j++)
        reset_rows[r][32 * j +: 32] = rng.next();
      write_row(1'b1, 8'(r), reset_rows[r]);
    end
    idle(2);

    // Read every reset row once for its products, all at one phase a lane so that equal data gives equal products
    for (int r = 0; r < 48; r++)
      for (int s = 0; s < 4; s++)
        sample_step(1'b1, 8'(r), 2'(s), 2'd0, 1'b0, ROW_PHASE0, ROW_PHASE1, r * 4 + s);
    idle(FIRST_RETURN_LIMIT + 4);
    for (int r = 0; r < 48; r++)
      for (int s = 0; s < 4; s++)
        products[r][s] = returned[TAP_SLOTS + r * 4 + s];
    if (latency < 0)
      fail("no product returned, so the latency is unknown");

    // Writes meet resets of 1 to 4 cycles on every edge from the fall of rst_n to the second edge after its rise.
    // Each carries a donor row's data, and the write on the third edge after the rise must be taken.
    note("control: chunk-buffer writes on every edge of resets of 1 to 4 cycles");
    row = 0;
    for (int cycles = 1; cycles <= 4; cycles++) begin
      next_cycle();
      rst_n = 1'b0;
      drop_from(edge_count + 1);
      for (int e = 0; e < cycles + 2; e++) begin
        if (e > 0)
          next_cycle();
        if (e == cycles)
          rst_n = 1'b1;
        drive_write(1'b1, 8'(row), reset_rows[40 + row % 8]);
        target.push_back(row);
        row++;

        // A step on the edges that release the reset must not return either
        if (e >= cycles)
          drive_step(KIND_SAMPLE, 1'b0, 8'(e), 2'd0, 2'd0, 1'b0, 8'd0, 8'd0, 1'b0, 1'b0);
      end
      next_cycle();
      drive_write(1'b1, 8'(row), reset_rows[40 + row % 8]);
      drive_step(KIND_SAMPLE, 1'b0, 8'(cycles), 2'd0, 2'd0, 1'b0, 8'd0, 8'd0, 1'b0, 1'b0);
      expect_return(1'b0, TAP_SLOTS + 1000);
      taken.push_back(row);
      row++;
      idle(FIRST_RETURN_LIMIT);
    end

    // Read back the rows written in reset and the rows written after it
    for (int i = 0; i < row; i++)
      for (int s = 0; s < 4; s++)
        sample_step(1'b1, 8'(i), 2'(s), 2'd0, 1'b0, ROW_PHASE0, ROW_PHASE1, i * 4 + s);
    idle(FIRST_RETURN_LIMIT + 4);
    bad = 0;
    foreach (target[i])
      for (int s = 0; s < 4; s++) begin
        if (products[target[i]][s] === products[40 + target[i] % 8][s])
          fail($sformatf("row %0d stream %0d: own and donor products are equal, so the check cannot tell", target[i], s));
        if (returned[TAP_SLOTS + target[i] * 4 + s] !== products[target[i]][s]) begin
          bad++;
          fail($sformatf("row %0d stream %0d written in reset: products %016h, expected its own %016h", target[i], s,
                         returned[TAP_SLOTS + target[i] * 4 + s], products[target[i]][s]));
        end
      end
    foreach (taken[i]) begin
      for (int s = 0; s < 4; s++)
        if (products[taken[i]][s] === products[40 + taken[i] % 8][s])
          fail($sformatf("row %0d stream %0d: own and donor products are equal, so the check cannot tell", taken[i], s));
      for (int s = 0; s < 4; s++)
        if (returned[TAP_SLOTS + taken[i] * 4 + s] !== products[40 + taken[i] % 8][s]) begin
          bad++;
          fail($sformatf("row %0d stream %0d written after the release: products %016h, expected the donor's %016h",
                         taken[i], s, returned[TAP_SLOTS + taken[i] * 4 + s], products[40 + taken[i] % 8][s]));
        end
    end
    note($sformatf("control: %0d rows written in reset, %0d after it, %0d products wrong", target.size(), taken.size(),
                   bad));

    // A sample or drain step sampled 1 to 7 edges before a reset of 1 or 2 cycles returns only before the reset
    note("control: sample and drain steps 1 to 7 edges ahead of resets of 1 and 2 cycles");
    for (int kind = 0; kind < 2; kind++)
      for (int distance = 1; distance <= 7; distance++)
        for (int cycles = 1; cycles <= 2; cycles++) begin
          next_cycle();
          if (kind == 0) begin
            drive_step(KIND_SAMPLE, 1'b0, 8'(distance), 2'd0, 2'd0, 1'b0, 8'd0, 8'd0, 1'b0, 1'b0);
            expect_return(1'b0, TAP_SLOTS + 1001);
          end else begin
            drive_step(KIND_DRAIN, 1'b0, 8'(distance), 2'd0, 2'd0, 1'b0, 8'd0, 8'd0, distance[0], cycles[0]);
            expect_return(1'b1, TAP_SLOTS + 1002);
          end
          idle(distance - 1);
          next_cycle();
          rst_n = 1'b0;
          drop_from(edge_count + 1);
          idle(cycles);
          rst_n = 1'b1;
          idle(FIRST_RETURN_LIMIT);
        end
    note($sformatf("control: %0d returns so far", returns_seen));

    // A first block of group 1 back to back, then the same block added with idle cycles after every step
    note("control: a first block, then the block added with 1 to 8 idle cycles after every step and flush step");
    run_block(1, 1'b1);
    run_flush(1'b0, 1'b0);
    drain_groups(1, 1);
    for (int i = 0; i < TAP_SLOTS; i++)
      saved[i] = returned[i];
    nonzero = count_nonzero(1, 1);
    if (nonzero < 128)
      fail($sformatf("only %0d of 256 tap pairs of group 1 are not zero", nonzero));
    pause_base = 0;
    run_block(1, 1'b0);
    run_flush(1'b0, 1'b0);
    pause_base = -1;
    drain_groups(1, 1);
    bad = compare_taps(saved, 1, 1, 2, "paused block");
    note($sformatf("control: 256 tap pairs after a paused block, %0d not doubled", bad));

    // One first block of every group, flushed as usual, then again with a flush that says first for every group.
    // The end of that flush is still in the IDFTs when a later block of every group pushes it out.
    note("control: a first block of each group, flushed with seq_first at 0 and then at 1");
    for (int group = 0; group < 4; group++)
      run_block(group, 1'b1);
    run_flush(1'b0, 1'b0);
    drain_groups(0, 3);
    for (int i = 0; i < TAP_SLOTS; i++)
      saved[i] = returned[i];
    nonzero = count_nonzero(0, 3);
    if (nonzero < 512)
      fail($sformatf("only %0d of 1024 tap pairs are not zero", nonzero));
    for (int group = 0; group < 4; group++)
      run_block(group, 1'b1);
    run_flush(1'b1, 1'b1);
    drain_groups(0, 3);
    bad = compare_taps(saved, 0, 3, 1, "flush that says first");
    note($sformatf("control: 1024 tap pairs after a flush that says first, %0d changed", bad));
    note("control: a later block of each group after the flush that says first");
    for (int group = 0; group < 4; group++)
      run_block(group, 1'b0);
    run_flush(1'b0, 1'b0);
    drain_groups(0, 3);
    bad = compare_taps(saved, 0, 3, 2, "later block after a flush that says first");
    note($sformatf("control: 1024 tap pairs after a later block, %0d not doubled", bad));

    idle(4);
    if (pending.size() != 0)
      fail($sformatf("%0d returns never seen", pending.size()));
    note($sformatf("control: %0d returns checked, latency %0d edges", returns_seen, latency));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("partition control bench failed with %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    #40000.0;
    $display("%t ERROR watchdog", $realtime);
    $display("BENCH FAIL");
    $error("partition control bench did not finish");
    $finish;
  end

endmodule
