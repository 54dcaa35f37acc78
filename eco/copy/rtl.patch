--- a/rtl/tile_ring_node.sv
+++ b/rtl/tile_ring_node.sv
@@ -110,7 +110,9 @@
     end
   end
 
-  // Copies of the core-side registers, renewed while the acknowledge is seen
+  // Copies of the core-side registers, renewed while the acknowledge is seen.
+  // They take the held write value, not the core-side register, which a core
+  // reset can clear at any clk edge while the acknowledge is still seen.
   logic [7:0] control;
   logic [7:0] scratch;
   logic [7:0] control_copy;
@@ -120,9 +122,10 @@
     if (core_reset_seen) begin
       control_copy <= '0;
       scratch_copy <= '0;
-    end else if (acknowledge_seen) begin
-      control_copy <= control;
-      scratch_copy <= scratch;
+    end else if (acknowledge_seen && !select) begin
+      control_copy <= write_value;
+    end else if (acknowledge_seen && select) begin
+      scratch_copy <= write_value;
     end
   end
 
