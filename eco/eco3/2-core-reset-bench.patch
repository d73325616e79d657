--- a/tb/README.rst
+++ b/tb/README.rst
@@ -213,6 +213,11 @@
   third s_axis_aclk edge after a core reset or a loss of lock until the PLL is
   enabled again. The core reset reaches s_axis_tready through a two-flop
   synchronizer, and beats taken before then are dropped.
+* After a core reset or a loss of lock, m_axis may offer new beats on the
+  first three m_axis_aclk edges, and the scoreboard compares them as usual.
+  A beat then on offer may still be accepted, and nothing more of its record
+  follows. A new beat offered while the core is still in reset fails, and a
+  record whose last beat is accepted then is not counted in RECORDS.
 * Every ring word leaves exactly 8 ring_clk cycles after it entered, unless a
   ring reset was sampled in between. A frame for another node, or a fragment,
   leaves unchanged. A frame for node 1 keeps WRITE, NODE, TAG and its
--- a/tb/cle_tb.sv
+++ b/tb/cle_tb.sv
@@ -226,6 +226,9 @@
     .beats  (m_axis_checked_beats)
   );
 
+  // Core held in reset, from a core reset or a loss of lock until the PLL is enabled or locks again
+  bit core_in_reset = 1'b0;
+
   // Register ring driver
   typedef struct {
     int          id;
@@ -284,6 +287,10 @@
           ring_header_edge[ring_current.id] = ring_edge + 1;
           if (ring_current.core)
             last_core_edge = ring_edge + 1;
+
+          // Let the core come back once a write enables the PLL
+          if (ring_current.header[15] && ring_current.address == REG_PLL_CTRL && ring_current.data[0])
+            core_in_reset = 1'b0;
         end
       end
       if (ring_word < 3) begin
@@ -441,6 +448,9 @@
   int          sb_done = 0;
   int          sb_dropped = 0;
   int          sb_cut_left = -1;
+  bit          sb_cut_closed = 1'b0;
+  longint      sb_cut_edge = 0;
+  longint      sb_cut_beats = 0;
   int          sb_mismatches = 0;
   logic [65:0] sb_received[$];
   realtime     sb_first_valid_times[$];
@@ -472,6 +482,7 @@
   int          m_reset_left = PORT_RESET_CYCLES - 1;
   logic        m_last_rst_n = 1'b0;
   longint      m_reset_first_edge = 0;
+  bit          m_offer_held = 1'b0;
 
   function automatic string beat_text(input logic [65:0] beat);
     return $sformatf("%016h user %b last %b", beat[63:0], beat[64], beat[65]);
@@ -541,7 +552,9 @@
       sb_done = sb_done + 1;
       sb_last_edge = m_edge;
       sb_cut_left = -1;
-      if (held_after_cut) begin
+      if (core_in_reset) begin
+        note("RECORDS: a record ended while the core was in reset, so it is not counted");
+      end else if (held_after_cut) begin
         note("RECORDS: a record ended with the beat held over a core reset, so the count is open until the next core reset");
         records_known = 1'b0;
       end else begin
@@ -572,6 +585,12 @@
       sb_first_marked = 1'b1;
     end
 
+    // Fail a beat offered after the cut while the core is still in reset
+    if (sb_cut_closed && core_in_reset && m_axis_tvalid === 1'b1 && m_axis_aresetn === 1'b1 && !m_offer_held)
+      fail($sformatf("m_axis beat %s offered on m_axis_aclk edge %0d after the core reset, after its cut",
+                     beat_text({m_axis_tlast, m_axis_tuser, m_axis_tdata}), m_edge - 1 - sb_cut_edge));
+    m_offer_held = m_axis_tvalid === 1'b1 && m_axis_aresetn === 1'b1 && !beat;
+
     if (beat) begin
       m_beats = m_beats + 1;
       m_last_accept_edge = m_edge;
@@ -631,9 +650,43 @@
     records_known = 1'b1;
   endfunction
 
-  // End the current record at a core reset
+  // End the current record at a core reset or a loss of lock
+  // The m side takes the core reset through a two-flop synchronizer on m_axis_aclk, so new beats can
+  // still be offered on the first two edges after the assertion, or the third when its first stage
+  // resolves late. The scoreboard compares those beats as usual, and the cut is decided after the
+  // third edge: a beat then on offer may still be accepted, and nothing of its record follows it.
+  localparam int CUT_EDGES = 3;
+
   task automatic sb_cut();
-    if (m_axis_tvalid === 1'b1 && m_axis_aresetn === 1'b1) begin
+    core_in_reset = 1'b1;
+    sb_cut_closed = 1'b0;
+    sb_cut_edge = m_edge;
+    sb_cut_beats = m_beats;
+    fork
+      begin
+        repeat (CUT_EDGES)
+          @(posedge m_axis_aclk);
+        @(negedge m_axis_aclk);
+        sb_cut_decide();
+      end
+    join_none
+  endtask
+
+  function automatic void sb_cut_decide();
+    bit    offered;
+    string offer_text;
+    offered = m_axis_tvalid === 1'b1 && m_axis_aresetn === 1'b1;
+    if (offered)
+      offer_text = "a beat is on offer";
+    else
+      offer_text = "no beat is on offer";
+    note($sformatf("core reset: %0d beats accepted on the first %0d m_axis_aclk edges, %s after them",
+                   m_beats - sb_cut_beats, CUT_EDGES, offer_text));
+    sb_cut_closed = 1'b1;
+    m_offer_held = offered;
+
+    // Keep only the record of the beat on offer
+    if (offered) begin
       if (!sb_active) begin
         while (sb_queue.size() > 1)
           void'(sb_queue.pop_back());
@@ -641,14 +694,16 @@
         sb_queue.delete();
       end
       sb_cut_left = 1;
-    end else begin
-      sb_queue.delete();
-      if (sb_active)
-        note($sformatf("record %s: ended by the core reset after %0d beats", sb_current.label, sb_position));
-      sb_active = 1'b0;
-      sb_cut_left = 0;
+      return;
     end
-  endtask
+
+    // End the record here
+    sb_queue.delete();
+    if (sb_active)
+      note($sformatf("record %s: ended by the core reset after %0d beats", sb_current.label, sb_position));
+    sb_active = 1'b0;
+    sb_cut_left = 0;
+  endfunction
 
   // Core reset driver
   event    core_reset_event;
@@ -688,6 +743,10 @@
       -> core_reset_asserted;
       #(core_reset_length_ns);
       core_rst_n = 1'b1;
+
+      // Let the core come back at once in scan mode, where its reset follows core_rst_n alone
+      if (scan_mode)
+        core_in_reset = 1'b0;
     end
   end
 
@@ -2395,10 +2454,12 @@
       @(posedge ref_clk);
       #0.1;
       cle_pll_pkg::force_unlock = 1'b1;
-      records_reset();
-      sb_cut();
+
+      // Cut on the reference edge that clears LOCK
       @(posedge ref_clk);
       #0.1;
+      records_reset();
+      sb_cut();
       ready_low_soon();
       deadline = $realtime + 2000.0;
       reg_read(REG_PLL_STATUS, value);
@@ -2415,6 +2476,7 @@
         @(posedge ring_clk);
       s_ready_must_be_low = 1'b0;
       cle_pll_pkg::force_unlock = 1'b0;
+      core_in_reset = 1'b0;
       reg_read(REG_PLL_CTRL, value);
       note($sformatf("loss of lock: PLL_CTRL reads %04h", value));
       if (value[0] !== 1'b1) begin
