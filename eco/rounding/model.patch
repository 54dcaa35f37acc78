--- a/model/dpe_model_pkg.sv
+++ b/model/dpe_model_pkg.sv
@@ -147,7 +147,10 @@
   endfunction
 
   // FP32 NORMALIZATION
-  function automatic bit [31:0] normalize(bit format, bit [27:0] sum, bit [8:0] emax, bit [1:0] special);
+  // Toward zero keeps the 24 bits below the leading one as they are, and a sum
+  // beyond the largest normal number gives the largest finite number.
+  function automatic bit [31:0] normalize(bit format, bit [27:0] sum, bit [8:0] emax, bit [1:0] special,
+                                          bit toward_zero = 1'b0);
     bit sign;
     bit [27:0] magnitude;
     bit [24:0] significand;
@@ -182,7 +185,7 @@
       significand = 25'(magnitude >> shift);
       rest = magnitude & ((28'd1 << shift) - 28'd1);
       half = 28'd1 << (shift - 1);
-      if (rest > half || (rest == half && significand[0]))
+      if (!toward_zero && (rest > half || (rest == half && significand[0])))
         significand = significand + 25'd1;
       if (significand[24]) begin
         significand = significand >> 1;
@@ -192,13 +195,15 @@
 
     if (biased <= 0)
       return {sign, 31'd0};
+    if (biased >= 255 && toward_zero)
+      return {sign, 8'hFE, 23'h7F_FFFF};
     if (biased >= 255)
       return {sign, 8'hFF, 23'd0};
     return {sign, 8'(biased), significand[22:0]};
   endfunction
 
   // ONE TILE, ONE COLUMN
-  function automatic tile_result_t apply_fold(fold_t fold, bit [255:0] data);
+  function automatic tile_result_t apply_fold(fold_t fold, bit [255:0] data, bit toward_zero = 1'b0);
     tile_result_t result;
     tile_sums_t sums;
 
@@ -207,7 +212,7 @@
     for (int s = 0; s < 4; s++)
       if (sums.mask[s]) begin
         result.mask[s] = 1'b1;
-        result.slot[s] = {fold.column[s], normalize(fold.format, sums.value[s], sums.exponent, sums.special[s])};
+        result.slot[s] = {fold.column[s], normalize(fold.format, sums.value[s], sums.exponent, sums.special[s], toward_zero)};
       end
     return result;
   endfunction
@@ -375,6 +380,7 @@
     bit           vanish;     // a core reset may drop the column
     int           produced [TILES];
     tile_result_t result [TILES][$];
+    tile_result_t result_toward_zero [TILES][$];
     int           first [TILES][$];
     int           last [TILES][$];
   endclass
@@ -426,6 +432,7 @@
         n = versions[t][fold].size();
         for (int j = 0; j < n; j++) begin
           e.result[t].push_back(apply_fold(versions[t][fold][j].fold, data));
+          e.result_toward_zero[t].push_back(apply_fold(versions[t][fold][j].fold, data, 1'b1));
           e.first[t].push_back(versions[t][fold][j].written);
           e.last[t].push_back(j + 1 < n ? versions[t][fold][j+1].written - 1 : produced[t]);
         end
