--- a/tb/cle_tb.sv
+++ b/tb/cle_tb.sv
@@ -475,6 +475,7 @@
 
   int          sink_ready_percent = 100;
   bit          sink_hold = 1'b0;
+  int          sink_hold_left = 0;
   longint      m_edge = 0;
   longint      m_beats = 0;
   longint      m_last_accept_edge = 0;
@@ -625,6 +626,8 @@
       m_axis_aresetn <= 1'b1;
       if (sink_hold)
         m_axis_tready <= 1'b0;
+      else if (sink_hold_left > 0 && sb_active && sb_position >= sb_current.length - sink_hold_left)
+        m_axis_tready <= 1'b0;
       else if (sb_active && sb_current.hold_last && sb_position == sb_current.length - 1)
         m_axis_tready <= last_beat_take;
       else if (sink_ready_percent >= 100)
@@ -2017,6 +2020,31 @@
         reg_write(REG_CLEAR, 16'h0000);
       end
 
+      // m_axis reset with the last one or two beats of a record not taken
+      // Such beats have already left the FIFO memory for the m side's prefetch and
+      // output registers, so the core side reads its FIFO as empty.
+      for (int left = 1; left <= 2; left++) begin
+        where = left == 1 ? "the last beat of a record" : "the last two beats of a record";
+        note({"resets: m_axis_aresetn alone with ", where, " not taken"});
+        first_beat = m_beats;
+        expect_record(c, left % 2, $sformatf("b2b/%0d cut with %0d left", left % 2, left));
+        sink_hold_left = left;
+        send_occasion(c, left % 2);
+        wait_beats(first_beat + c.record_beats - left, 100.0, "record before its last beats");
+        repeat (150)
+          @(posedge m_axis_aclk);
+        if (m_beats != first_beat + c.record_beats - left || m_axis_tvalid !== 1'b1)
+          fail($sformatf("m_axis: %0d of %0d beats taken with tvalid %b before the reset, expected %0d with a beat on offer",
+                         m_beats - first_beat, c.record_beats, m_axis_tvalid, c.record_beats - left));
+        m_reset(left == 1 ? PORT_RESET_CYCLES : 7);
+        sink_hold_left = 0;
+        repeat (500)
+          @(posedge m_axis_aclk);
+        check_status(4'b1000, {"after m_axis reset with ", where, " not taken"});
+        check_records({"after m_axis reset with ", where, " not taken"});
+        reg_write(REG_CLEAR, 16'h0000);
+      end
+
       // m_axis reset on the edge after the last beat was taken
       note("resets: m_axis_aresetn alone right after a record's last beat");
       expect_record(c, 0, "b2b/0 after m_axis resets", 1'b1);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -129,8 +129,10 @@
 where all runs took 27.6 s together. Under load from other jobs the same pass
 took up to 33.7 s.
 The PLL_MULT checks of `PLL_MULT range`_ add 6.76 us of simulated time to
-the ring run (106.1 us in all) and 3.75 us to the resets run (115.8 us), so
-about 7% and 3% to their wall times.
+the ring run (106.1 us in all) and 3.75 us to the resets run, so about 7% and
+3% to their wall times. The two m_axis resets before a record's last beats add
+18.6 us of simulated time to the resets run (134.4 us in all). Its wall time
+in the table was measured without them.
 
 .. list-table::
    :header-rows: 1
@@ -171,7 +173,9 @@
    * - ``+test=resets +seed=6``
      - Each reset alone in mid-traffic at its minimum length, an access in the
        first cycle after each, m_axis resets in the tap beats, in the
-       covariance beats and after the last push, and all four resets together.
+       covariance beats, after the last push and with the last one or two
+       beats of a record not taken (STATUS must read 0x0008 and RECORDS must
+       not count the record), and all four resets together.
        A PLL_MULT write out of range in the first ring cycle after core_rst_n
        alone and after all four resets
      - 2.3 s
--- a/tests/unit/shell/README.rst
+++ b/tests/unit/shell/README.rst
@@ -137,7 +137,7 @@
      - Lints ``cle_top`` with all RTL, the PLL view and the kit's models, and
        fails on any error or on a warning in a shell file.
    * - mutants
-     - Makes 46 small changes to the shell RTL and runs the check that
+     - Makes 47 small changes to the shell RTL and runs the check that
        should see each one. Eight of them are in the PLL_MULT range check,
        its status and VERSION, and eight in the reset of the PLL registers.
        Five of them are expected to pass, each with its reason printed; any
--- a/tests/unit/shell/run_tests.py
+++ b/tests/unit/shell/run_tests.py
@@ -357,6 +357,8 @@
     ("egress out_empty high with a pushed last beat not yet counted", "cle_egress",
      [("out_empty <= (core_used == 5'd0) & ~push & (~last_held | record_now);",
        "out_empty <= (core_used == 5'd0) & ~push;")], "result_lost", None),
+    ("egress out_empty only on the edge after a record is counted", "cle_egress",
+     [("& ~push & (~last_held | record_now);", "& ~push & (~1'b1 | record_now);")], "egress", None),
     ("ring PLL_MULT lower bound a step low", "cle_ring_node",
      [("(mult_requested >= 15'h0300)", "(mult_requested >= 15'h02FF)")], "ring", None),
     ("ring PLL_MULT lower bound a step high", "cle_ring_node",
