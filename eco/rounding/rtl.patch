--- a/rtl/tile_ring_node.sv
+++ b/rtl/tile_ring_node.sv
@@ -13,6 +13,7 @@
   input  logic       rst,
   input  logic       clearing,       // core reset or metadata clear
   output logic       hold,
+  output logic       toward_zero,    // CONTROL bit 1, used by the quad node only
   output logic       ring_request
 );
 
@@ -201,6 +202,7 @@
   end
 
   assign hold = control[0];
+  assign toward_zero = control[1];
   assign ring_request = request_seen | acknowledge;
 
 endmodule
--- a/rtl/quad_ring_node.sv
+++ b/rtl/quad_ring_node.sv
@@ -20,7 +20,8 @@
   input  logic       clk,
   input  logic       rst,
   input  logic       tiles_ready,
-  output logic       hold
+  output logic       hold,
+  output logic       toward_zero
 );
 
   // CORE STATE FOR THE RING SIDE
@@ -48,6 +49,7 @@
     .rst            (rst),
     .clearing       (core_held),
     .hold           (hold),
+    .toward_zero    (toward_zero),
     .ring_request   ()
   );
 
--- a/rtl/dpe_quad.sv
+++ b/rtl/dpe_quad.sv
@@ -83,6 +83,7 @@
   logic         hop_valid [5];
   logic [7:0]   hop_data [5];
   logic         hold;
+  logic         toward_zero;
 
   // OPERAND BUFFER AND BROADCAST
   logic         op_valid;
@@ -345,6 +346,7 @@
     .rst          (rst_centre),
     .scan_en      (scan_en),
     .hold         (hold),
+    .toward_zero  (toward_zero),
     .valid_in     (captured_valid),
     .sum_value    (captured_value),
     .sum_exponent (captured_exponent),
@@ -388,7 +390,8 @@
     .clk            (clk),
     .rst            (rst_south),
     .tiles_ready    (tiles_ready),
-    .hold           (hold)
+    .hold           (hold),
+    .toward_zero    (toward_zero)
   );
 
   // CHECKS
--- a/rtl/quad_normalize.sv
+++ b/rtl/quad_normalize.sv
@@ -4,6 +4,7 @@
   input  logic         rst,
   input  logic         scan_en,
   input  logic         hold,            // CONTROL bit 0 of the quad node
+  input  logic         toward_zero,     // CONTROL bit 1 of the quad node
   input  logic         valid_in,        // capture stage
   input  logic [447:0] sum_value,       // slot s in [28s+27:28s]
   input  logic [35:0]  sum_exponent,    // tile t in [9t+8:9t]
@@ -163,8 +164,8 @@
     assign kept = field[27:4];
 
     // Nearest even on the 24 bits below the leading one, the increment
-    // carried by a prefix AND
-    assign round_up = field[3] & (field[4] | (field[2:0] != 3'd0));
+    // carried by a prefix AND. Toward zero keeps the 24 bits as they are.
+    assign round_up = ~toward_zero & field[3] & (field[4] | (field[2:0] != 3'd0));
     assign full[0] = kept;
 
     for (genvar k = 0; k < 5; k++) begin : g_full
@@ -176,7 +177,8 @@
     // The biased exponent is emax - 121 - zeros, plus one for a carry. Both
     // values are formed beside the rounding. A carry out of the rounding, or
     // the first stage's carried flag, takes the higher one and leaves the
-    // fraction at zero. The two never come together.
+    // fraction at zero. The two never come together. Toward zero has no
+    // carry out of the rounding, but keeps the carried flag.
     assign lift = first_carried[s] | rounded[24];
     assign exponent_low = first_base[T] - {6'd0, first_zeros[s]};
     assign exponent_high = exponent_low + 11'd1;
@@ -187,6 +189,8 @@
     always_comb begin
       if (flush)
         number = {first_sign[s], 31'd0};
+      else if (overflow && toward_zero)
+        number = {first_sign[s], 8'hFE, 23'h7F_FFFF};
       else if (overflow)
         number = {first_sign[s], 8'hFF, 23'd0};
       else
