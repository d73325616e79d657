diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 08:30:05.450910112 +0000
+++ b/tb/README.rst	2026-12-26 09:05:25.064862941 +0000
@@ -128,6 +128,9 @@
 The wall times are from one pass of ``tb/run_bench.sh`` on the build machine,
 where all runs took 27.6 s together. Under load from other jobs the same pass
 took up to 33.7 s.
+The PLL_MULT checks of `PLL_MULT range`_ add 6.76 us of simulated time to
+the ring run (106.1 us in all) and 3.75 us to the resets run (115.8 us), so
+about 7% and 3% to their wall times.
 
 .. list-table::
    :header-rows: 1
@@ -158,7 +161,7 @@
      - Every STATUS code, reserved bits, reads whose data word would be a
        valid write, frames for other nodes and fragments, refused writes while
        busy, HOLD at two clk_core phases, INCOMPLETE, a ring reset during
-       frames
+       frames. The PLL_MULT range, bit 7 and VERSION (see `PLL_MULT range`_)
      - 2.0 s
    * - ``+test=malformed +seed=5``
      - Beats without tuser while idle and between symbols, early and missing
@@ -168,7 +171,9 @@
    * - ``+test=resets +seed=6``
      - Each reset alone in mid-traffic at its minimum length, an access in the
        first cycle after each, m_axis resets in the tap beats, in the
-       covariance beats and after the last push, and all four resets together
+       covariance beats and after the last push, and all four resets together.
+       A PLL_MULT write out of range in the first ring cycle after core_rst_n
+       alone and after all four resets
      - 2.3 s
    * - ``+test=sweep_axis +seed=7``
      - 64 s_axis resets over every clk_core phase and 0 to 3 cycles after the
@@ -223,6 +228,71 @@
 The tests check each frame's STATUS, STATUS and PLL_STATUS where the
 specification gives an outcome, and the register values after each reset.
 
+PLL_MULT range
+--------------
+
+The interface specification, Register ring, Multiplier range, gives the
+checks below. Each write is followed by a read of PLL_MULT, and the value it
+must hold is chosen to differ from the one before, so that a refused write
+and a served one read back differently.
+
+At a multiplier of 3.0 clk_core is slower than s_axis_aclk, so the bench
+measures it at the ports. It offers 400 beats of an occasion with tvalid
+held high, times beats 64 to 320 as the core takes them from the full
+ingress FIFO, one a clk_core cycle while the first bank fills, and allows
+1% against ref_clk divided by the multiplier. An s_axis reset then aborts
+the occasion, and STATUS must read ABORTED.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Write or step
+     - Check
+   * - ``ring``
+     - 0x400A, then 0x808B, with EN = 0
+     - DONE, reads 0x400A, then DONE and 0x800B (bit 7 ignored)
+   * - ``ring``
+     - 0x810B (11.5 + 1/256), 0x400C (12.25), 0x818B, with EN = 0
+     - ERROR, PLL_MULT stays 0x800B
+   * - ``ring``
+     - 0x0003 (3.0)
+     - DONE, reads 0x0003
+   * - ``ring``
+     - 0x0000, 0xFF7F (127.99), 0x0080, 0xFF82
+     - ERROR, PLL_MULT stays 0x0003
+   * - ``ring``
+     - 0x800B (11.5), then 0x0083 (3.0 with bit 7)
+     - DONE and 0x800B, then DONE and 0x0003
+   * - ``ring``
+     - 0x0000 in the first ring cycle after ring_rst_n alone, EN = 0
+     - ERROR, PLL_MULT stays 0x0003
+   * - ``ring``
+     - 0xFF02 (2 + 255/256) and 0x400C, then EN = 1
+     - ERROR and 0x0003 each, then a core read with DONE and a beat every
+       2.7127 ns (clk_core at 3.0)
+   * - ``ring``
+     - 0x810B and 0x0005 with EN = 1
+     - LOCKED both, PLL_MULT stays 0x0003 (LOCKED wins over ERROR)
+   * - ``ring``
+     - EN = 0, then 0x810B, 0x800B and 0x810B
+     - ERROR, DONE and ERROR, with the value read after each
+   * - ``ring``
+     - 0x000C (12.0) with EN = 1
+     - LOCKED, PLL_MULT stays 0x800B
+   * - every run
+     - VERSION read after power-up
+     - Bits 15:8 are 3 and bits 3:0 are 1 or 2. The ring run reads 0x0302
+   * - ``resets``
+     - 0xFF02 in the first ring cycle after core_rst_n alone
+     - ERROR, then PLL_MULT reads 0x800B
+   * - ``resets``
+     - 0x810B in the first ring cycle after all four resets together
+     - ERROR, then PLL_MULT reads 0x800B
+
+The ring node's unit bench ``tb_ring`` in ``tests/unit/shell`` writes each
+bound and its neighbour, with and without bit 7, and 0x0003 with EN = 1.
+
 Record count
 ------------
 
diff -ruN a/tb/cle_tb.sv b/tb/cle_tb.sv
--- a/tb/cle_tb.sv	2026-12-26 08:30:05.451504847 +0000
+++ b/tb/cle_tb.sv	2026-12-26 09:04:08.394734492 +0000
@@ -987,6 +987,53 @@
       wait_core_up();
     endtask
 
+    // Measure clk_core by the rate at which the core takes beats from the ingress FIFO
+    // Below about 5.0 clk_core is slower than s_axis_aclk, so with tvalid held high the FIFO stays full
+    // and the dispatcher takes one beat a clk_core cycle while it fills the first bank. The occasion
+    // is then aborted by an s_axis reset, well before the bank is full.
+    task automatic check_core_period(input logic [15:0] mult, input string what);
+      real     expected;
+      real     period;
+      longint  first;
+      realtime start;
+      realtime deadline;
+      expected = REF_NS / (real'(mult[6:0]) + real'(mult[15:8]) / 256.0);
+      first = s_accepted;
+      src_queue.push_back({3'b001, 32'(rng_test.next()), 32'(rng_test.next()), 32'(rng_test.next()),
+                           32'(rng_test.next())});
+      for (int i = 1; i < 400; i++)
+        src_queue.push_back({3'b000, 32'(rng_test.next()), 32'(rng_test.next()), 32'(rng_test.next()),
+                             32'(rng_test.next())});
+      deadline = $realtime + 400.0 * expected + 2000.0;
+      while (s_accepted < first + 64 && $realtime < deadline)
+        @(posedge s_axis_aclk);
+      start = $realtime;
+      while (s_accepted < first + 320 && $realtime < deadline)
+        @(posedge s_axis_aclk);
+      if (s_accepted < first + 320) begin
+        fail($sformatf("clk_core %s: %0d beats taken by %0.1f ns", what, s_accepted - first, $realtime));
+      end else begin
+        period = ($realtime - start) / 256.0;
+        if (period < 0.99 * expected || period > 1.01 * expected)
+          fail($sformatf("clk_core %s: %0.4f ns a beat from a full FIFO, expected %0.4f ns for PLL_MULT %04h",
+                         what, period, expected, mult));
+        else
+          note($sformatf("clk_core %s: %0.4f ns a beat over 256 beats, PLL_MULT %04h", what, period, mult));
+      end
+
+      // Abort the occasion
+      src_queue.delete();
+      s_reset(PORT_RESET_CYCLES);
+      poll_status(4'b0101, 4'b0100, 5.0, "after the occasion that measured clk_core");
+      reg_write(REG_CLEAR, 16'h0000);
+    endtask
+
+    // Write PLL_MULT and read back what it must hold then
+    task automatic mult_write(input logic [15:0] value, input logic [2:0] expected, input logic [15:0] held);
+      reg_write(REG_PLL_MULT, value, expected);
+      reg_check(REG_PLL_MULT, held);
+    endtask
+
     task automatic wait_core_up();
       logic [15:0] value;
       realtime     deadline;
@@ -1032,8 +1079,8 @@
     task automatic read_version();
       reg_read(REG_VERSION, version_value);
       lanes = int'(version_value[3:0]);
-      if (version_value[15:8] != 8'd2 || version_value[7:4] != 4'd0 || (lanes != 1 && lanes != 2)) begin
-        fail($sformatf("VERSION = %04h, expected 0201 or 0202", version_value));
+      if (version_value[15:8] != 8'd3 || version_value[7:4] != 4'd0 || (lanes != 1 && lanes != 2)) begin
+        fail($sformatf("VERSION = %04h, expected 0301 or 0302", version_value));
         lanes = 2;
       end
       note($sformatf("VERSION = %04h, LANES = %0d", version_value, lanes));
@@ -1441,18 +1488,62 @@
       end
 
       // PLL registers while disabled
-      reg_write(REG_PLL_MULT, 16'h400C);
-      reg_check(REG_PLL_MULT, 16'h400C);
-      reg_write(REG_PLL_MULT, 16'h808B);
-      reg_check(REG_PLL_MULT, PLL_MULT_RESET);
+      mult_write(16'h400A, ST_DONE, 16'h400A);
+      mult_write(16'h808B, ST_DONE, PLL_MULT_RESET);
       reg_write(REG_PLL_CTRL, 16'hFFFE);
       reg_check(REG_PLL_CTRL, 16'h0000);
       reg_write(REG_PLL_STATUS, 16'h0000, ST_ERROR);
+
+      // Bounds of PLL_MULT, with and without bit 7
+      note("ring: PLL_MULT from 3.0 to 11.5, ERROR outside, bit 7 ignored");
+      mult_write(16'h810B, ST_ERROR, PLL_MULT_RESET);
+      mult_write(16'h400C, ST_ERROR, PLL_MULT_RESET);
+      mult_write(16'h818B, ST_ERROR, PLL_MULT_RESET);
+      mult_write(16'h0003, ST_DONE, 16'h0003);
+      mult_write(16'h0000, ST_ERROR, 16'h0003);
+      mult_write(16'hFF7F, ST_ERROR, 16'h0003);
+      mult_write(16'h0080, ST_ERROR, 16'h0003);
+      mult_write(16'hFF82, ST_ERROR, 16'h0003);
+      mult_write(16'h800B, ST_DONE, PLL_MULT_RESET);
+      mult_write(16'h0083, ST_DONE, 16'h0003);
+
+      // A refused write in the first ring cycle after ring_rst_n
+      note("ring: PLL_MULT = 0000 in the first ring cycle after ring_rst_n");
+      @(negedge ring_clk);
+      ring_reset_request = PORT_RESET_CYCLES;
+      @(negedge ring_clk);
+      ring_post(1'b1, REG_PLL_MULT, 16'h0000, id);
+      while (ring_reset_left > 0)
+        @(negedge ring_clk);
+      ring_wait(id, status, rdata, lost);
+      if (ring_header_edge[id] != ring_release_edge)
+        fail("ring reset: the PLL_MULT write did not enter in the first cycle after the reset");
+      if (lost || status != ST_ERROR)
+        fail($sformatf("PLL_MULT = 0000 in the first ring cycle after ring_rst_n: STATUS %s, expected ERROR",
+                       status_name(status)));
+      else
+        note("PLL_MULT = 0000 in the first ring cycle after ring_rst_n: STATUS ERROR");
+      reg_check(REG_PLL_MULT, 16'h0003);
+
+      // The PLL locks at the value held before refused writes
+      note("ring: PLL_MULT = FF02 and 400C refused, EN = 1 locks at 3.0");
+      mult_write(16'hFF02, ST_ERROR, 16'h0003);
+      mult_write(16'h400C, ST_ERROR, 16'h0003);
+      pll_enable();
+      reg_check(REG_CTRL, 16'h0000);
+      check_core_period(16'h0003, "after refused writes of FF02 and 400C");
+      mult_write(16'h810B, ST_LOCKED, 16'h0003);
+      mult_write(16'h0005, ST_LOCKED, 16'h0003);
+      pll_disable();
+      mult_write(16'h810B, ST_ERROR, 16'h0003);
+      mult_write(16'h800B, ST_DONE, PLL_MULT_RESET);
+      mult_write(16'h810B, ST_ERROR, PLL_MULT_RESET);
       pll_enable();
       read_version();
+      reg_check(REG_VERSION, 16'h0302);
       check_records("after power-up");
 
-      // LOCKED
+      // LOCKED, also for a value out of range
       note("ring: status codes LOCKED and ERROR, reserved bits");
       reg_write(REG_PLL_MULT, 16'h000C, ST_LOCKED);
       reg_check(REG_PLL_MULT, PLL_MULT_RESET);
@@ -1984,8 +2075,29 @@
         @(negedge ring_clk);
       records_check_first(id, RING_PHASE + real'(ring_release_edge - 2) * RING_NS, ST_DONE, "after ring_rst_n");
 
-      // Every reset at once
-      note("resets: all four resets together at their minimum lengths");
+      // Core reset alone, then PLL_MULT out of range in the first ring cycle
+      note("resets: core_rst_n alone, then PLL_MULT = FF02");
+      ring_hold = 1'b1;
+      ring_post(1'b1, REG_PLL_MULT, 16'hFF02, id);
+      @(posedge ring_clk);
+      core_reset_pulse(0.5);
+      repeat (3)
+        @(posedge ring_clk);
+      @(negedge ring_clk);
+      ring_hold = 1'b0;
+      core_reset_wait();
+      if (ring_header_edge.exists(id) && ring_header_edge[id] != ring_edge + 1)
+        fail("core reset: the PLL_MULT write did not follow the release");
+      ring_wait(id, status, rdata, lost);
+      if (lost || status != ST_ERROR)
+        fail($sformatf("PLL_MULT = FF02 in the first ring cycle after core_rst_n: STATUS %s, expected ERROR",
+                       status_name(status)));
+      else
+        note("PLL_MULT = FF02 in the first ring cycle after core_rst_n: STATUS ERROR");
+      core_bring_up(c);
+
+      // Every reset at once, then PLL_MULT out of range in the first ring cycle
+      note("resets: all four resets together at their minimum lengths, then PLL_MULT = 810B");
       send_occasion(c, 0);
       wait_accepted(s_accepted + 150, 20.0, "occasion before the resets");
       @(negedge s_axis_aclk);
@@ -1997,8 +2109,23 @@
         end
         s_reset(PORT_RESET_CYCLES);
         m_reset(PORT_RESET_CYCLES);
-        ring_reset(PORT_RESET_CYCLES);
+        begin
+          @(negedge ring_clk);
+          ring_reset_request = PORT_RESET_CYCLES;
+          @(negedge ring_clk);
+          ring_post(1'b1, REG_PLL_MULT, 16'h810B, id);
+          while (ring_reset_left > 0)
+            @(negedge ring_clk);
+        end
       join
+      ring_wait(id, status, rdata, lost);
+      if (ring_header_edge[id] != ring_release_edge)
+        fail("all resets: the PLL_MULT write did not enter in the first cycle after the ring reset");
+      if (lost || status != ST_ERROR)
+        fail($sformatf("PLL_MULT = 810B in the first ring cycle after all resets: STATUS %s, expected ERROR",
+                       status_name(status)));
+      else
+        note("PLL_MULT = 810B in the first ring cycle after all resets: STATUS ERROR");
       core_bring_up(c);
       run_case(c, 200.0);
       check_status(4'b0000, "after all resets");
diff -ruN a/tests/unit/shell/README.rst b/tests/unit/shell/README.rst
--- a/tests/unit/shell/README.rst	2026-12-26 08:30:05.451855134 +0000
+++ b/tests/unit/shell/README.rst	2026-12-26 08:37:35.906212347 +0000
@@ -71,7 +71,9 @@
        store row made of the last words at each position, NODE_BUSY at 3 and
        7 cycles and DONE at 8 and 11, INCOMPLETE and DOWN around core
        resets, loss of lock and ring resets, and that the multiplier changes
-       only after a cycle with EN low. RECORDS reads DOWN while the core is
+       only after a cycle with EN low. PLL_MULT takes 3.0 to 11.5: each bound
+       and its neighbour are written with and without bit 7 and read back, a
+       write of 0x0003 with EN high gives LOCKED, and VERSION reads 0x0302. RECORDS reads DOWN while the core is
        down, counts record_sent pulses, refuses writes with ERROR, returns to
        0 after core resets and loss of lock, and keeps its value over ring
        resets.
@@ -99,8 +101,9 @@
      - Lints ``cle_top`` with all RTL, the PLL view and the kit's models, and
        fails on any error or on a warning in a shell file.
    * - mutants
-     - Makes 28 small changes to the shell RTL and runs the check that
-       should see each one. Four of them are expected to pass, each with
+     - Makes 36 small changes to the shell RTL and runs the check that
+       should see each one. Eight of them are in the PLL_MULT range check,
+       its status and VERSION. Four of them are expected to pass, each with
        its reason printed; any other outcome fails.
 
 Files
diff -ruN a/tests/unit/shell/run_tests.py b/tests/unit/shell/run_tests.py
--- a/tests/unit/shell/run_tests.py	2026-12-26 08:30:05.452153273 +0000
+++ b/tests/unit/shell/run_tests.py	2026-12-26 08:48:49.341731975 +0000
@@ -69,8 +69,8 @@
 # Runs kept in although they fail, each with its reason
 LISTED_MISSES = {
     "records_race": [
-        ("+seed=17 +core_ps=8138", "with clk_core at 122.88 MHz (PLL_MULT 1.0) a core access takes longer than the "
-         "node's 6 ring_clk cycles at 100 MHz, so every RECORDS read comes back INCOMPLETE"),
+        ("+seed=17 +core_ps=8138", "with clk_core at 122.88 MHz, a multiplier of 1.0 that PLL_MULT now refuses, a "
+         "core access outlasts the node's wait at 100 MHz, so every RECORDS read comes back INCOMPLETE"),
     ],
 }
 
@@ -307,7 +307,7 @@
      [("assign ring_out_data = word_data[7];", "assign ring_out_data = word_data[6];")], "ring", None),
     ("ring spacing of seven cycles", "cle_ring_node", [("spacing <= 3'd7;", "spacing <= 3'd6;")], "ring", None),
     ("ring PLL_MULT written while enabled", "cle_ring_node",
-     [("at_pll_mult & ~pll_en) begin", "at_pll_mult) begin")], "ring", None),
+     [("at_pll_mult & ~pll_en & mult_in_range) begin", "at_pll_mult & mult_in_range) begin")], "ring", None),
     ("ring DONE in place of INCOMPLETE", "cle_ring_node",
      [("core_served ? result_status : STATUS_INCOMPLETE", "core_served ? result_status : STATUS_DONE")],
      "ring", None),
@@ -341,6 +341,26 @@
      "records_race", None),
     ("AXI view of the core reset released late only", "cle_clock_reset",
      [("assign s_core_up = s_core_sync_n & core_arst_n;", "assign s_core_up = s_core_sync_n;")], "ingress", None),
+    ("ring PLL_MULT lower bound a step low", "cle_ring_node",
+     [("(mult_requested >= 15'h0300)", "(mult_requested >= 15'h02FF)")], "ring", None),
+    ("ring PLL_MULT lower bound a step high", "cle_ring_node",
+     [("(mult_requested >= 15'h0300)", "(mult_requested >= 15'h0301)")], "ring", None),
+    ("ring PLL_MULT upper bound a step high", "cle_ring_node",
+     [("(mult_requested <= 15'h0B80)", "(mult_requested <= 15'h0B81)")], "ring", None),
+    ("ring PLL_MULT upper bound a step low", "cle_ring_node",
+     [("(mult_requested <= 15'h0B80)", "(mult_requested <= 15'h0B7F)")], "ring", None),
+    ("ring PLL_MULT bit 7 in the range check", "cle_ring_node",
+     [("{value[6:0], value[15:8]}", "{value[6:0] | {value[7], 6'd0}, value[15:8]}")], "ring", None),
+    ("ring PLL_MULT ERROR ahead of LOCKED", "cle_ring_node",
+     [("if (is_write & pll_en) begin\n                local_status = STATUS_LOCKED;\n"
+       "            end else if (is_write & ~mult_in_range) begin\n                local_status = STATUS_ERROR;",
+       "if (is_write & ~mult_in_range) begin\n                local_status = STATUS_ERROR;\n"
+       "            end else if (is_write & pll_en) begin\n                local_status = STATUS_LOCKED;")],
+     "ring", None),
+    ("ring PLL_MULT refused value still stored", "cle_ring_node",
+     [("at_pll_mult & ~pll_en & mult_in_range) begin", "at_pll_mult & ~pll_en) begin")], "ring", None),
+    ("ring VERSION of Release 2.1", "cle_ring_node",
+     [("VERSION = 16'h0300 + LANES;", "VERSION = 16'h0200 + LANES;")], "ring", None),
 ]
 
 
diff -ruN a/tests/unit/shell/tb_ring.sv b/tests/unit/shell/tb_ring.sv
--- a/tests/unit/shell/tb_ring.sv	2026-12-26 08:30:05.452365340 +0000
+++ b/tests/unit/shell/tb_ring.sv	2026-12-26 08:31:04.246553698 +0000
@@ -549,6 +549,22 @@
     core_rst_n = 1'b1;
   endtask
 
+  // Each bound and its neighbour, and bit 7, ending at 11.5
+  task automatic mult_bounds();
+    logic [15:0] writes [13];
+    logic [2:0]  outcomes [13];
+    logic [15:0] held [13];
+    writes = '{16'h0003, 16'hFF02, 16'h0000, 16'h0080, 16'hFF82, 16'h0103, 16'h0083,
+               16'h800B, 16'h810B, 16'hFF7F, 16'h818B, 16'h7F0B, 16'h808B};
+    outcomes = '{DONE, ERROR, ERROR, ERROR, ERROR, DONE, DONE, DONE, ERROR, ERROR, ERROR, DONE, DONE};
+    held = '{16'h0003, 16'h0003, 16'h0003, 16'h0003, 16'h0003, 16'h0103, 16'h0003,
+             16'h800B, 16'h800B, 16'h800B, 16'h800B, 16'h7F0B, 16'h800B};
+    for (int i = 0; i < 13; i++) begin
+      expect_access(1'b1, A_PLL_MULT, writes[i], outcomes[i]);
+      expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, held[i], 1'b1);
+    end
+  endtask
+
   // Two core frames started a given number of cycles apart
   task automatic pair(input int apart, input logic [2:0] second_expected);
     int          id1;
@@ -599,7 +615,7 @@
     expect_access(1'b0, A_PLL_CTRL, 16'h0, DONE, 16'h0000, 1'b1);
     expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h800B, 1'b1);
     expect_access(1'b0, A_PLL_STATUS, 16'h0, DONE, 16'h0000, 1'b1);
-    expect_access(1'b0, A_VERSION, 16'h0, DONE, 16'h0202, 1'b1);
+    expect_access(1'b0, A_VERSION, 16'h0, DONE, 16'h0302, 1'b1);
     expect_access(1'b0, A_CTRL, 16'h0, DOWN);
     expect_access(1'b0, A_RECORDS, 16'h0, DOWN);
     expect_access(1'b0, A_STATUS, 16'h0, DOWN);
@@ -609,10 +625,15 @@
       expect_access(1'b1, A_STORE + 16'(w), 16'h1111, DOWN);
     expect_access(1'b1, A_PLL_STATUS, 16'h0, ERROR);
     expect_access(1'b1, A_VERSION, 16'h0, ERROR);
-    expect_access(1'b1, A_PLL_MULT, 16'h400C, DONE);
-    expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h400C, 1'b1);
+    expect_access(1'b1, A_PLL_MULT, 16'h400C, ERROR);
+    expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h800B, 1'b1);
+    expect_access(1'b1, A_PLL_MULT, 16'h400A, DONE);
+    expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h400A, 1'b1);
     expect_access(1'b1, A_PLL_MULT, 16'h808B, DONE);
     expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h800B, 1'b1);
+
+    note("PLL_MULT bounds, 3.0 and 11.5, with and without bit 7");
+    mult_bounds();
     expect_access(1'b1, A_PLL_CTRL, 16'hFFFE, DONE);
     expect_access(1'b0, A_PLL_CTRL, 16'h0, DONE, 16'h0000, 1'b1);
 
@@ -621,6 +642,8 @@
     wait_core_up();
     expect_access(1'b1, A_PLL_MULT, 16'h000C, LOCKED);
     expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h800B, 1'b1);
+    expect_access(1'b1, A_PLL_MULT, 16'h0003, LOCKED);
+    expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h800B, 1'b1);
     expect_access(1'b0, A_PLL_CTRL, 16'h0, DONE, 16'h0001, 1'b1);
 
     note("refusals of addresses, directions and ranges");
@@ -782,13 +805,14 @@
     expect_access(1'b0, A_PLL_STATUS, 16'h0, DONE, 16'h0000, 1'b1);
     expect_access(1'b0, A_CTRL, 16'h0, DOWN);
     expect_access(1'b1, A_STORE + 16'd3, 16'h0303, DOWN);
-    expect_access(1'b1, A_PLL_MULT, 16'h400C, DONE);
+    expect_access(1'b1, A_PLL_MULT, 16'h400C, ERROR);
+    expect_access(1'b1, A_PLL_MULT, 16'h400A, DONE);
     expect_access(1'b1, A_PLL_CTRL, 16'h0001, DONE);
     wait_core_up();
     expect_access(1'b0, A_RECORDS, 16'h0, DONE, 16'h0000, 1'b1);
     expect_access(1'b0, A_OCCASION, 16'h0, DONE, 16'h1100, 1'b1);
     expect_access(1'b0, A_HYP + 16'd4, 16'h0, DONE, 16'h0000, 1'b1);
-    expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h400C, 1'b1);
+    expect_access(1'b0, A_PLL_MULT, 16'h0, DONE, 16'h400A, 1'b1);
 
     note("core_rst_n at each point of a core access gives DONE or INCOMPLETE");
     incomplete_seen = 0;
