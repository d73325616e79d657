--- a/tests/unit/shell/README.rst
+++ b/tests/unit/shell/README.rst
@@ -76,7 +76,11 @@
        write of 0x0003 with EN high gives LOCKED, and VERSION reads 0x0302. RECORDS reads DOWN while the core is
        down, counts record_sent pulses, refuses writes with ERROR, returns to
        0 after core resets and loss of lock, and keeps its value over ring
-       resets.
+       resets. Writes of PLL_MULT (0x400A and 0x810B) and of PLL_CTRL.EN
+       while core_rst_n is low, and with the data word on the first or
+       second ring_clk edge after it rises, get DONE or ERROR but change
+       neither register nor the PLL's EN and multiplier inputs, which are
+       watched every cycle. The same writes on the third edge take effect.
    * - records
      - Runs ``cle_core_regs`` alone with record_sent pulses and accesses at
        its port. RECORDS reads 0 after reset, 65,535 after 65,535 pulses and
@@ -101,10 +105,11 @@
      - Lints ``cle_top`` with all RTL, the PLL view and the kit's models, and
        fails on any error or on a warning in a shell file.
    * - mutants
-     - Makes 36 small changes to the shell RTL and runs the check that
+     - Makes 44 small changes to the shell RTL and runs the check that
        should see each one. Eight of them are in the PLL_MULT range check,
-       its status and VERSION. Four of them are expected to pass, each with
-       its reason printed; any other outcome fails.
+       its status and VERSION, and eight in the reset of the PLL registers.
+       Five of them are expected to pass, each with its reason printed; any
+       other outcome fails.
 
 Files
 -----
--- a/tests/unit/shell/run_tests.py
+++ b/tests/unit/shell/run_tests.py
@@ -273,6 +273,9 @@
                  "idle cycle of the core side, in which the engine cannot push since out_free is still 0, and "
                  "the m_axis side has nothing to read, so no port sees it")
 
+PLL_RESET_SYNC = ("    cle_reset_sync u_pll_reset_sync (\n        .clk(r_clk),\n        .arst_n(core_rst_n),\n"
+                  "        .rst_n(r_pll_reset_n)\n    );\n")
+
 MUTANTS = [
     ("ingress take without acknowledgement", "cle_ingress",
      [("(core_state == CLEAR_WAIT) & core_acknowledge & ~core_reset", "(core_state == CLEAR_WAIT) & ~core_reset")],
@@ -339,8 +342,8 @@
     ("egress toggle change kept until the hand-over ends", "cle_egress",
      [("core_record_seen <= core_record_toggle;", "core_record_seen <= core_stop ? core_record_seen : core_record_toggle;")],
      "records_race", None),
-    ("AXI view of the core reset released late only", "cle_clock_reset",
-     [("assign s_core_up = s_core_sync_n & core_arst_n;", "assign s_core_up = s_core_sync_n;")], "ingress", None),
+    ("m_axis view of the core reset released late only", "cle_clock_reset",
+     [("assign m_core_up = m_core_sync_n & m_core_arst_n;", "assign m_core_up = m_core_sync_n;")], "egress", None),
     ("ring PLL_MULT lower bound a step low", "cle_ring_node",
      [("(mult_requested >= 15'h0300)", "(mult_requested >= 15'h02FF)")], "ring", None),
     ("ring PLL_MULT lower bound a step high", "cle_ring_node",
@@ -361,6 +364,44 @@
      [("at_pll_mult & ~pll_en & mult_in_range) begin", "at_pll_mult & ~pll_en) begin")], "ring", None),
     ("ring VERSION of Release 2.1", "cle_ring_node",
      [("VERSION = 16'h0300 + LANES;", "VERSION = 16'h0200 + LANES;")], "ring", None),
+    ("ring PLL_MULT written while the PLL register reset holds it", "cle_ring_node",
+     [("        if (!pll_reset_n) begin\n            if (!pll_en) begin",
+       "        if (!pll_reset_n & ~(served & is_write & at_pll_mult)) begin\n            if (!pll_en) begin")],
+     "ring", None),
+    ("ring PLL_CTRL written while the PLL register reset holds it", "cle_ring_node",
+     [("        if (!pll_reset_n) begin\n            pll_en <= 1'b0;",
+       "        if (!pll_reset_n & ~(served & is_write & at_pll_ctrl)) begin\n            pll_en <= 1'b0;")],
+     "ring", None),
+    ("PLL register reset taken from core_rst_n without a synchronizer", "cle_clock_reset",
+     [(PLL_RESET_SYNC, "    assign r_pll_reset_n = core_rst_n;\n")], "ring", None),
+    ("PLL register reset released a ring cycle early", "cle_clock_reset",
+     [(PLL_RESET_SYNC, "    reg pll_reset_capture;\n\n    always @(posedge r_clk or negedge core_rst_n) begin\n"
+       "        if (!core_rst_n) begin\n            pll_reset_capture <= 1'b0;\n        end else begin\n"
+       "            pll_reset_capture <= 1'b1;\n        end\n    end\n\n"
+       "    assign r_pll_reset_n = pll_reset_capture;\n")], "ring", None),
+    ("PLL register reset released a ring cycle late", "cle_clock_reset",
+     [(PLL_RESET_SYNC, "    wire pll_reset_early_n;\n    reg  pll_reset_late_n;\n\n"
+       + PLL_RESET_SYNC.replace(".rst_n(r_pll_reset_n)", ".rst_n(pll_reset_early_n)")
+       + "\n    always @(posedge r_clk or negedge core_rst_n) begin\n"
+       "        if (!core_rst_n) begin\n            pll_reset_late_n <= 1'b0;\n        end else begin\n"
+       "            pll_reset_late_n <= pll_reset_early_n;\n        end\n    end\n\n"
+       "    assign r_pll_reset_n = pll_reset_late_n;\n")], "ring", None),
+    ("PLL register reset lasting three ring cycles of core_rst_n", "cle_clock_reset",
+     [(PLL_RESET_SYNC, "    reg [1:0] pll_low_edges;\n\n    always @(posedge r_clk) begin\n"
+       "        if (core_rst_n) begin\n            pll_low_edges <= 2'd0;\n"
+       "        end else if (pll_low_edges != 2'd3) begin\n            pll_low_edges <= pll_low_edges + 2'd1;\n"
+       "        end\n    end\n\n    assign r_pll_reset_n = core_rst_n | (pll_low_edges == 2'd3);\n")], "ring", None),
+    ("ring PLL registers answer DOWN in their reset", "cle_ring_node",
+     [("            local_status = STATUS_DONE;\n            local_read = ~is_write;\n            local_data = {15'd0",
+       "            local_status = pll_reset_n ? STATUS_DONE : STATUS_DOWN;\n            local_read = ~is_write;\n"
+       "            local_data = {15'd0"),
+      ("                local_status = STATUS_DONE;\n            end\n            local_read = ~is_write;\n"
+       "            local_data = {pll_mult_frac",
+       "                local_status = pll_reset_n ? STATUS_DONE : STATUS_DOWN;\n            end\n"
+       "            local_read = ~is_write;\n            local_data = {pll_mult_frac")], "ring", None),
+    ("ring PLL_MULT range unchecked in its reset", "cle_ring_node",
+     [("end else if (is_write & ~mult_in_range) begin", "end else if (is_write & ~mult_in_range & pll_reset_n) begin")],
+     "ring", None),
 ]
 
 
--- a/tests/unit/shell/tb_ring.sv
+++ b/tests/unit/shell/tb_ring.sv
@@ -565,6 +565,71 @@
     end
   endtask
 
+  // PLL inputs held by the PLL register reset
+  // A write applied while the reset still acts lasts one cycle before the
+  // reset restores the register, so a later read cannot show it. The node's
+  // outputs to the PLL are therefore watched in every cycle.
+  bit pll_held = 1'b0;
+  bit pll_moved = 1'b0;
+
+  always @(negedge ring_clk) begin
+    if (pll_held && !pll_moved && (pll_en !== 1'b0 || {pll_mult_frac, 1'b0, pll_mult_int} !== 16'h800B)) begin
+      pll_moved = 1'b1;
+      fail($sformatf("PLL inputs moved to EN %b, multiplier %04h while the PLL register reset held them",
+                     pll_en, {pll_mult_frac, 1'b0, pll_mult_int}));
+    end
+  end
+
+  // Drop core_rst_n and wait for the PLL registers to reset
+  task automatic hold_pll_reset();
+    while (word_queue.size() > 0)
+      @(negedge ring_clk);
+    core_rst_n = 1'b0;
+    repeat (4)
+      @(negedge ring_clk);
+    pll_moved = 1'b0;
+    pll_held = 1'b1;
+  endtask
+
+  // Write a PLL register with its data word taken on a given release edge
+  // Release edge 0 is the first ring_clk edge after core_rst_n rises. Edges 0
+  // and 1 fall in the node's reset synchronizer, and edge 2 is the first after it.
+  task automatic release_write(input logic [15:0] address, input logic [15:0] data, input int offset,
+                               input logic [2:0] expected, input logic [15:0] mult_after,
+                               input logic [15:0] ctrl_after);
+    int          id;
+    longint      data_edge;
+    longint      release_edge;
+    logic [2:0]  status;
+    logic [15:0] rdata;
+    bit          lost;
+    string       what;
+
+    what = $sformatf("write %04h = %04h on release edge %0d", address, data, offset);
+    hold_pll_reset();
+
+    // Release mid-cycle, ahead of the edge that takes the data word
+    data_edge = ring_edge + 4;
+    post(1'b1, address, data, id);
+    wait_ring_edge(data_edge - offset - 1);
+    @(negedge ring_clk);
+    release_edge = ring_edge + 1;
+    core_rst_n = 1'b1;
+    if (offset > 1)
+      pll_held = 1'b0;
+
+    // Check the placement, the status and what the registers hold
+    await(id, status, rdata, lost);
+    if (frame_edge[id] + 2 != release_edge + offset)
+      fail($sformatf("%s: data word taken on release edge %0d", what, frame_edge[id] + 2 - release_edge));
+    if (lost || status !== expected)
+      fail($sformatf("%s: STATUS %s, expected %s", what, status_name(status), status_name(expected)));
+    status_count[status] = status_count[status] + 1;
+    expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, mult_after, 1'b1);
+    expect_access(1'b0, A_PLL_CTRL, 16'h0, DONE, ctrl_after, 1'b1);
+    pll_held = 1'b0;
+  endtask
+
   // Two core frames started a given number of cycles apart
   task automatic pair(input int apart, input logic [2:0] second_expected);
     int          id1;
@@ -889,6 +954,33 @@
     expect_access(1'b0, A_HYP + 16'd5, 16'h0, DONE, 16'h2A15, 1'b1);
     expect_access(1'b0, A_RECORDS, 16'h0, DONE, 16'h0004, 1'b1);
 
+    note("PLL writes while core_rst_n is low are not applied");
+    hold_pll_reset();
+    expect_access(1'b1, A_PLL_MULT, 16'h400A, DONE);
+    expect_access(1'b1, A_PLL_MULT, 16'h810B, ERROR);
+    expect_access(1'b1, A_PLL_CTRL, 16'h0001, DONE);
+    expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h800B, 1'b1);
+    expect_access(1'b0, A_PLL_CTRL, 16'h0, DONE, 16'h0000, 1'b1);
+    @(negedge ring_clk);
+    core_rst_n = 1'b1;
+    repeat (4)
+      @(negedge ring_clk);
+    expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h800B, 1'b1);
+    expect_access(1'b0, A_PLL_CTRL, 16'h0, DONE, 16'h0000, 1'b1);
+    pll_held = 1'b0;
+
+    note("PLL writes in the two ring cycles after core_rst_n rises are not applied");
+    for (int offset = 0; offset < 2; offset++) begin
+      release_write(A_PLL_MULT, 16'h400A, offset, DONE, 16'h800B, 16'h0000);
+      release_write(A_PLL_MULT, 16'h810B, offset, ERROR, 16'h800B, 16'h0000);
+      release_write(A_PLL_CTRL, 16'h0001, offset, DONE, 16'h800B, 16'h0000);
+    end
+
+    note("the same writes in the next ring cycle are applied");
+    release_write(A_PLL_MULT, 16'h400A, 2, DONE, 16'h400A, 16'h0000);
+    release_write(A_PLL_CTRL, 16'h0001, 2, DONE, 16'h800B, 16'h0001);
+    wait_core_up();
+
     // Summary
     repeat (20) @(posedge ring_clk);
     $display("ring bench: %0d words checked for the 8-cycle delay, %0d store rows, %0d access pulses",
