--- a/rtl/cle_ring_node.v
+++ b/rtl/cle_ring_node.v
@@ -35,7 +35,7 @@
     localparam [2:0] STATUS_INCOMPLETE = 3'd6;
     localparam [2:0] STATUS_NODE_BUSY = 3'd7;
 
-    localparam [15:0] VERSION = 16'h0200 + LANES;
+    localparam [15:0] VERSION = 16'h0300 + LANES;
 
     integer i;
 
@@ -111,6 +111,13 @@
     wire at_store = (address[15:13] == 3'b001);
     wire row_last = (address[2:0] == 3'd7);
 
+    // Multipliers from 3.0 to 11.5 in steps of 1/256. Above 11.5 clk_core
+    // runs past its signed-off frequency, and from 3.0 up a core access
+    // leaves most of the node's wait to spare. Bit 7 is not part of the
+    // multiplier.
+    wire [14:0] mult_requested = {value[6:0], value[15:8]};
+    wire        mult_in_range = (mult_requested >= 15'h0300) & (mult_requested <= 15'h0B80);
+
     wire core_register = at_ctrl | at_occasion | at_hyp | (at_status & ~is_write) | (at_clear & is_write) |
         (at_records & ~is_write);
     wire core_row = at_store & is_write & row_last;
@@ -135,7 +142,13 @@
             local_read = ~is_write;
             local_data = {15'd0, pll_en};
         end else if (at_pll_mult) begin
-            local_status = (is_write & pll_en) ? STATUS_LOCKED : STATUS_DONE;
+            if (is_write & pll_en) begin
+                local_status = STATUS_LOCKED;
+            end else if (is_write & ~mult_in_range) begin
+                local_status = STATUS_ERROR;
+            end else begin
+                local_status = STATUS_DONE;
+            end
             local_read = ~is_write;
             local_data = {pll_mult_frac, 1'b0, pll_mult_int};
         end else if (at_pll_status & ~is_write) begin
@@ -262,7 +275,7 @@
                 pll_mult_int <= 7'd11;
                 pll_mult_frac <= 8'h80;
             end
-        end else if (served & is_write & at_pll_mult & ~pll_en) begin
+        end else if (served & is_write & at_pll_mult & ~pll_en & mult_in_range) begin
             pll_mult_int <= value[6:0];
             pll_mult_frac <= value[15:8];
         end
