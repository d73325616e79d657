diff --git a/doc/interface.rst b/doc/interface.rst
index ddabdd7..0a03db3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -344,8 +344,8 @@ Registers
    * - 0x0000
      - VERSION
      - R
-     - 0x0100 + LANES
-     - 15:8 version 1, 3:0 number of lanes
+     - 0x0200 + LANES
+     - 15:8 version 2, 3:0 number of lanes
    * - 0x0001
      - PLL_CTRL
      - RW
@@ -382,6 +382,12 @@ Registers
      - W
      -
      - Any write clears the sticky bits of STATUS
+   * - 0x0014
+     - RECORDS
+     - R
+     - 0
+     - 15:0 records sent in full since the core reset, wrapping from
+       65,535 to 0
    * - 0x0020 + h
      - HYP_h, h = 0..7
      - RW, BUSY while running
@@ -408,6 +414,58 @@ DOWN when the core could not take the row at that moment.
 An occasion is running (STATUS.BUSY) from its first accepted beat until its
 last result beat has left the results FIFO, or until it is aborted.
 
+Record count
+~~~~~~~~~~~~
+
+RECORDS counts the records whose last beat (tlast = 1) has been accepted on
+m_axis, that is, sampled with m_axis_tvalid, m_axis_tready and
+m_axis_aresetn high. Each such beat flips a toggle in the m_axis_aclk
+domain, which reaches clk_core through a two-flop synchronizer. Count the
+clk_core edges from the first one after the accepting m_axis_aclk edge:
+RECORDS holds the new count from the fourth of them, or from the fifth when
+the synchronizer's first stage resolves late. Records are at least 2,048
+beats long, so every toggle is seen on its own. A read that the core serves in the cycle in which RECORDS
+changes returns the value before the change, and a later read returns the
+new value. The count wraps from 65,535 to 0, so you can read it at any
+interval shorter than 65,536 records and take differences modulo 2^16.
+
+A record that is cut short never has its last beat accepted and is not
+counted. This covers an aborted occasion, of which nothing is sent, and a
+record cut by m_axis_aresetn or by the core reset. Each reset alone acts on
+RECORDS as follows.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Reset
+     - RECORDS
+   * - core_rst_n, or loss of PLL lock
+     - Returns to 0. Reads give DOWN until the core is up, and the first
+       read after that returns 0. A last beat that is accepted on m_axis
+       while the core is in reset, or before the results FIFO's hand-over
+       that follows has ended, is not counted
+   * - s_axis_aresetn
+     - Keeps its value. An aborted occasion sends nothing and is not
+       counted. An occasion whose input was complete is sent and counted
+   * - m_axis_aresetn
+     - Keeps its value. The record being sent is cut short and not counted,
+       and STATUS.RESULT_LOST is set. A record whose last beat was accepted
+       before m_axis_aresetn fell is counted, and RESULT_LOST stays clear.
+       That holds while clk_core is the PLL's 1,413.12 MHz: with a clk_core
+       period longer than about two m_axis_aclk periods, such a record can
+       be dropped. A last beat accepted during the results FIFO's hand-over
+       is not counted, but none can be, since m_axis_tvalid is low from the
+       reset until the hand-over ends
+   * - ring_rst_n
+     - Keeps its value. A read that the node had started may be lost
+
+A write to RECORDS gives ERROR whether or not the core is up, since the
+node answers it without the core.
+
+Software tells this design from one without RECORDS by VERSION bits 15:8,
+which read 2 here and 1 in the earlier design. Address 0x0014 gives ERROR
+there, as any unused address does.
+
 Requests that can meet
 ~~~~~~~~~~~~~~~~~~~~~~
 
diff --git a/rtl/cle_core_regs.v b/rtl/cle_core_regs.v
index 68a4944..3c1fa70 100644
--- a/rtl/cle_core_regs.v
+++ b/rtl/cle_core_regs.v
@@ -24,7 +24,8 @@ module cle_core_regs (
     input  wire         busy,
     input  wire         frame_error,
     input  wire         aborted,
-    input  wire         result_lost
+    input  wire         result_lost,
+    input  wire         record_sent
 );
 
     localparam [2:0] STATUS_DONE = 3'd1;
@@ -39,6 +40,7 @@ module cle_core_regs (
     reg         frame_error_flag;
     reg         aborted_flag;
     reg         result_lost_flag;
+    reg [15:0]  records;
 
     wire req_seen;
 
@@ -81,6 +83,7 @@ module cle_core_regs (
     wire        at_occasion = ~take_store & (take_addr[5:0] == 6'h11);
     wire        at_status = ~take_store & (take_addr[5:0] == 6'h12);
     wire        at_clear = ~take_store & (take_addr[5:0] == 6'h13);
+    wire        at_records = ~take_store & (take_addr[5:0] == 6'h14);
     wire        at_hyp = ~take_store & (take_addr[5:3] == 3'b100);
     wire        subbands_valid = (take_data[12:8] != 5'd0) & (take_data[12:8] <= 5'd17);
 
@@ -123,6 +126,9 @@ module cle_core_regs (
             read_data = {12'd0, result_lost_flag, aborted_flag, frame_error_flag, busy};
         end else if (at_clear & take_write) begin
             status = STATUS_DONE;
+        end else if (at_records & ~take_write) begin
+            status = STATUS_DONE;
+            read_data = records;
         end else if (at_hyp) begin
             status = (take_write & busy) ? STATUS_BUSY : STATUS_DONE;
             read_data = {2'd0, cfg_shift[6*hyp +: 6], 2'd0, cfg_offset[6*hyp +: 6]};
@@ -174,4 +180,13 @@ module cle_core_regs (
         end
     end
 
+    // Records sent in full, wrapping at 16 bits
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            records <= 16'd0;
+        end else if (record_sent) begin
+            records <= records + 16'd1;
+        end
+    end
+
 endmodule
diff --git a/rtl/cle_egress.v b/rtl/cle_egress.v
index 4375f8d..5db2cc3 100644
--- a/rtl/cle_egress.v
+++ b/rtl/cle_egress.v
@@ -9,6 +9,7 @@ module cle_egress (
     output reg  [4:0]  out_free,
     output reg         out_empty,
     output wire        out_abort,
+    output reg         record_sent,
     input  wire        m_clk,
     input  wire        m_axis_aresetn,
     input  wire        m_reset_n,
@@ -42,12 +43,15 @@ module cle_egress (
     reg       m_acknowledge;
     reg       m_core_lost;
     reg       m_clear_low;
+    reg       m_record_toggle;
 
     wire       core_request;
     wire       core_acknowledge;
     wire [4:0] core_read_gray;
     wire       m_clear;
     wire [4:0] m_write_gray;
+    wire       core_record_toggle;
+    reg        core_record_seen;
 
     // Crossings
     cle_sync u_core_request_sync (
@@ -68,6 +72,12 @@ module cle_egress (
         .q(core_read_gray)
     );
 
+    cle_sync u_core_record_sync (
+        .clk(clk_core),
+        .d(m_record_toggle),
+        .q(core_record_toggle)
+    );
+
     cle_sync u_m_clear_sync (
         .clk(m_clk),
         .d(core_state[1]),
@@ -161,6 +171,15 @@ module cle_egress (
 
     assign out_abort = core_request;
 
+    // Count a record once its toggle has crossed, outside resets and hand-overs
+    // The m_axis side clears its toggle only while the core side holds the
+    // clear, so that the change arrives while core_stop is high and is not
+    // taken for a record.
+    always @(posedge clk_core) begin
+        core_record_seen <= core_record_toggle;
+        record_sent <= ~core_stop & (core_record_toggle ^ core_record_seen);
+    end
+
     // m_axis side
     wire m_reset = ~m_reset_n;
     wire m_stop = m_reset | m_request | m_clear | m_acknowledge | m_core_lost | ~m_core_up;
@@ -212,6 +231,15 @@ module cle_egress (
         end
     end
 
+    // Flip the record toggle on each accepted last beat
+    always @(posedge m_clk) begin
+        if (m_clear) begin
+            m_record_toggle <= 1'b0;
+        end else if (m_axis_aresetn & m_axis_tvalid & m_axis_tready & m_axis_tlast) begin
+            m_record_toggle <= ~m_record_toggle;
+        end
+    end
+
     // Clear the read pointer only while the core side holds the clear
     always @(posedge m_clk) begin
         if (m_clear) begin
diff --git a/rtl/cle_ring_node.v b/rtl/cle_ring_node.v
index 465a499..cfbfb8e 100644
--- a/rtl/cle_ring_node.v
+++ b/rtl/cle_ring_node.v
@@ -35,7 +35,7 @@ module cle_ring_node #(
     localparam [2:0] STATUS_INCOMPLETE = 3'd6;
     localparam [2:0] STATUS_NODE_BUSY = 3'd7;
 
-    localparam [15:0] VERSION = 16'h0100 + LANES;
+    localparam [15:0] VERSION = 16'h0200 + LANES;
 
     integer i;
 
@@ -106,11 +106,13 @@ module cle_ring_node #(
     wire at_occasion = (address == 16'h0011);
     wire at_status = (address == 16'h0012);
     wire at_clear = (address == 16'h0013);
+    wire at_records = (address == 16'h0014);
     wire at_hyp = (address[15:3] == 13'h0004);
     wire at_store = (address[15:13] == 3'b001);
     wire row_last = (address[2:0] == 3'd7);
 
-    wire core_register = at_ctrl | at_occasion | at_hyp | (at_status & ~is_write) | (at_clear & is_write);
+    wire core_register = at_ctrl | at_occasion | at_hyp | (at_status & ~is_write) | (at_clear & is_write) |
+        (at_records & ~is_write);
     wire core_row = at_store & is_write & row_last;
     wire row_part = at_store & is_write & ~row_last;
     wire needs_core = core_register | core_row;
diff --git a/rtl/cle_top.v b/rtl/cle_top.v
index ac5ba02..035c7ff 100644
--- a/rtl/cle_top.v
+++ b/rtl/cle_top.v
@@ -95,6 +95,7 @@ module cle_top (
     wire [4:0]   out_free;
     wire         out_empty;
     wire         out_abort;
+    wire         record_sent;
 
     // Engine and partitions
     wire [3:0]   smp_valid;
@@ -203,7 +204,8 @@ module cle_top (
         .busy(busy),
         .frame_error(frame_error),
         .aborted(aborted),
-        .result_lost(result_lost)
+        .result_lost(result_lost),
+        .record_sent(record_sent)
     );
 
     cle_ingress u_ingress (
@@ -235,6 +237,7 @@ module cle_top (
         .out_free(out_free),
         .out_empty(out_empty),
         .out_abort(out_abort),
+        .record_sent(record_sent),
         .m_clk(m_clk),
         .m_axis_aresetn(m_axis_aresetn),
         .m_reset_n(m_reset_n),
