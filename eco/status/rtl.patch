--- a/rtl/tile_ring_node.sv
+++ b/rtl/tile_ring_node.sv
@@ -130,19 +130,19 @@
 
   logic       dropped_busy;
   logic       dropped_reset;
-  logic       status_read;
+  logic       status_write;
   logic [7:0] status;
 
-  assign status_read = data_beat & read_hit & (register == STATUS);
+  assign status_write = data_beat & write_hit & (register == STATUS);
   assign status = {4'd0, core_reset_seen, crossing_busy, dropped_reset, dropped_busy};
 
   always_ff @(posedge ring_clk) begin
-    if (ring_rst || status_read) begin
+    if (ring_rst) begin
       dropped_busy <= 1'b0;
       dropped_reset <= 1'b0;
     end else begin
-      dropped_busy <= dropped_busy | drop_busy;
-      dropped_reset <= dropped_reset | drop_reset;
+      dropped_busy <= (dropped_busy & ~(status_write & ring_in_data[0])) | drop_busy;
+      dropped_reset <= (dropped_reset & ~(status_write & ring_in_data[1])) | drop_reset;
     end
   end
 
