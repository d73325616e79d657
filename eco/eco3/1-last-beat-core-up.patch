--- a/rtl/cle_clock_reset.v
+++ b/rtl/cle_clock_reset.v
@@ -97,9 +97,10 @@
         end
     endgenerate
 
-    // Core reset seen from the AXI sides. The m side is stopped at once by the
-    // core reset source, so that no further result beat is loaded. The s side
-    // sees only the synchronizer output, because a direct term would make a
+    // Core reset seen from the AXI sides
+    // Each side takes the core reset only through a synchronizer on its own
+    // clock, so that every flop behind it sees the reset on the same edge. The
+    // s side uses the plain synchronizer, because a direct term would make a
     // port-to-port path from core_rst_n to s_axis_tready, and beats taken in
     // the meantime are dropped by the FIFO hand-over. The hand-over then keeps
     // each side stopped until the core side has come back.
@@ -109,40 +110,39 @@
         .q(s_core_sync_n)
     );
 
-    cle_sync u_m_core_sync (
+    // The m side and the ring clear a reset synchronizer from the core's own
+    // one, which catches a loss of lock shorter than their clock period, and
+    // then pass its output through a two-flop synchronizer before any flop
+    // uses it.
+    cle_reset_sync u_m_core_reset (
         .clk(m_clk),
-        .d(core_sync_n),
-        .q(m_core_sync_n)
+        .arst_n(core_sync_n),
+        .rst_n(m_core_arst_n)
     );
 
-    // The m side takes the core reset source through a reset synchronizer, so
-    // that it still stops at once but releases on its own clock.
-    cle_reset_sync u_m_core_reset (
+    cle_sync u_m_core_sync (
         .clk(m_clk),
-        .arst_n(core_arst_n),
-        .rst_n(m_core_arst_n)
+        .d(m_core_arst_n),
+        .q(m_core_sync_n)
     );
 
     assign s_core_up = s_core_sync_n;
-    assign m_core_up = m_core_sync_n & m_core_arst_n;
+    assign m_core_up = m_core_sync_n;
 
     // Core state seen from the ring
-    // The core synchronizer holds its last value while clk_core is stopped, so
-    // the ring also takes the core reset source through a reset synchronizer
-    // of its own, which clears on the running ring clock.
-    cle_sync u_ring_core_sync (
+    cle_reset_sync u_ring_core_reset (
         .clk(r_clk),
-        .d(core_sync_n),
-        .q(r_core_sync_n)
+        .arst_n(core_sync_n),
+        .rst_n(r_core_arst_n)
     );
 
-    cle_reset_sync u_ring_core_reset (
+    cle_sync u_ring_core_sync (
         .clk(r_clk),
-        .arst_n(core_arst_n),
-        .rst_n(r_core_arst_n)
+        .d(r_core_arst_n),
+        .q(r_core_sync_n)
     );
 
-    assign r_core_up = r_core_sync_n & r_core_arst_n;
+    assign r_core_up = r_core_sync_n;
 
     // PLL register reset from core_rst_n alone
     cle_reset_sync u_pll_reset_sync (
--- a/rtl/cle_egress.v
+++ b/rtl/cle_egress.v
@@ -51,6 +51,7 @@
     wire [4:0] m_write_gray;
     wire       core_record_toggle;
     reg        core_record_seen;
+    reg        last_held;
 
     // Crossings
     cle_sync u_core_request_sync (
@@ -148,14 +149,40 @@
         end
     end
 
+    // Count a record once its toggle has crossed, outside resets and hand-overs
+    // The m_axis side clears its toggle only while the core side holds the
+    // clear, so that the change arrives while core_stop is high and is not
+    // taken for a record.
+    wire record_now = ~core_stop & (core_record_toggle ^ core_record_seen);
+
+    always @(posedge clk_core) begin
+        core_record_seen <= core_record_toggle;
+        record_sent <= record_now;
+    end
+
+    // Hold a record open from the push of its last beat until it is counted
+    // Its last beats may sit in the m side's prefetch and output registers
+    // after the memory is empty, and an m_axis reset must still find the
+    // record being sent. out_empty rises on the edge that counts the record
+    // and is low during resets and hand-overs.
+    always @(posedge clk_core) begin
+        if (core_stop) begin
+            last_held <= 1'b0;
+        end else if (push & out_last) begin
+            last_held <= 1'b1;
+        end else if (record_now) begin
+            last_held <= 1'b0;
+        end
+    end
+
     // Room and emptiness, counting this cycle's push
     always @(posedge clk_core) begin
         if (core_stop) begin
             out_free <= 5'd0;
-            out_empty <= 1'b1;
+            out_empty <= 1'b0;
         end else begin
             out_free <= core_free - {4'd0, push};
-            out_empty <= (core_used == 5'd0) & ~push;
+            out_empty <= (core_used == 5'd0) & ~push & (~last_held | record_now);
         end
     end
 
@@ -190,16 +217,9 @@
         end
     end
 
-    assign out_abort = core_request;
-
-    // Count a record once its toggle has crossed, outside resets and hand-overs
-    // The m_axis side clears its toggle only while the core side holds the
-    // clear, so that the change arrives while core_stop is high and is not
-    // taken for a record.
-    always @(posedge clk_core) begin
-        core_record_seen <= core_record_toggle;
-        record_sent <= ~core_stop & (core_record_toggle ^ core_record_seen);
-    end
+    // Tell the drain of an m_axis reset, except on the edge after its record
+    // was counted, so that a counted record never also reads as lost
+    assign out_abort = core_request & ~out_empty;
 
     // m_axis side
     wire m_reset = ~m_reset_n;
