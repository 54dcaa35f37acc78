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
@@ -53,6 +54,7 @@
   logic [127:0] first_column;
   logic [15:0]  first_mask;
   logic [10:0]  first_base [4];    // emax - 121, two's complement
+  logic [3:0]   first_truncate;    // round toward zero on a BF16 fold
 
   always_ff @(posedge first_clk) begin
     first_format <= sum_format;
@@ -63,6 +65,7 @@
   for (genvar t = 0; t < 4; t++) begin : g_base
     always_ff @(posedge first_clk) begin
       first_base[t] <= {2'b00, sum_exponent[9*t +: 9]} - 11'd121;
+      first_truncate[t] <= toward_zero & sum_format[t];
     end
   end
 
@@ -126,8 +129,12 @@
 
     assign wide = {1'b0, magnitude} << zeros;
 
+    // Toward zero clears the guard bit below the 24 kept bits as the field
+    // is registered, so the second stage finds no increment. The mode is
+    // taken here, with the column, because the second stage has no time
+    // left for the wire from the ring node.
     always_ff @(posedge first_clk) begin
-      first_field[s] <= sum_format[T] ? {wide[28] | wide[27], wide[26:0]} : sum;
+      first_field[s] <= sum_format[T] ? {wide[28] | wide[27], wide[26:4], wide[3] & ~toward_zero, wide[2:0]} : sum;
       first_sign[s] <= sign;
       first_zero[s] <= (sum == 28'd0);
       first_special[s] <= sum_special[2*s +: 2];
@@ -156,6 +163,8 @@
     logic [10:0] exponent;
     logic        flush;
     logic        overflow;
+    logic [10:0] exponent_truncated;
+    logic        saturate;
     logic [31:0] number;
     logic [31:0] result;
 
@@ -208,8 +217,17 @@
         result = number;
     end
 
+    // Toward zero never carries out of the rounding, so its overflow is
+    // judged on the exponent without that carry. An overflowing BF16 sum
+    // then gives the largest finite number with its sign, made from the
+    // infinity by clearing the exponent's lowest bit and setting the
+    // fraction.
+    assign exponent_truncated = first_carried[s] ? exponent_high : exponent_low;
+    assign saturate = first_truncate[T] & ~first_zero[s] & (first_special[s] == 2'b00)
+                    & ~exponent_truncated[10] & (exponent_truncated[9:0] >= 10'd255);
+
     always_ff @(posedge second_clk) begin
-      value[32*s +: 32] <= result;
+      value[32*s +: 32] <= saturate ? {result[31:24], 1'b0, 23'h7F_FFFF} : result;
     end
   end
 
