--- a/tb/dpe_model_tb.sv
+++ b/tb/dpe_model_tb.sv
@@ -34,18 +34,19 @@
     return f;
   endfunction
 
-  function automatic bit [31:0] value_of(fold_t f, bit [255:0] data, int s);
+  function automatic bit [31:0] value_of(fold_t f, bit [255:0] data, int s, bit toward_zero = 1'b0);
     tile_result_t r;
-    r = apply_fold(f, data);
+    r = apply_fold(f, data, toward_zero);
     return r.slot[s][31:0];
   endfunction
 
-  function automatic bit [31:0] one_segment(bit format, bit [15:0] weights[$], bit [15:0] elements[$]);
+  function automatic bit [31:0] one_segment(bit format, bit [15:0] weights[$], bit [15:0] elements[$],
+                                            bit toward_zero = 1'b0);
     bit [255:0] data;
     data = '0;
     foreach (elements[i])
       data = put(data, i, elements[i]);
-    return value_of(segment_fold(format, weights), data, 0);
+    return value_of(segment_fold(format, weights), data, 0, toward_zero);
   endfunction
 
   // ARITHMETIC
@@ -277,8 +278,127 @@
     expect_word("stray beats", l.writes.size(), 0);
   endtask
 
+  // ROUNDING TOWARD ZERO
+  function automatic weight_list_t same_weights(bit [15:0] value, int n);
+    weight_list_t w;
+    for (int i = 0; i < n; i++)
+      w.push_back(value);
+    return w;
+  endfunction
+
+  task automatic toward_zero_cases();
+    weight_list_t weights, elements;
+
+    // the cases above that round up, overflow or flush
+    expect_word("toward zero, tie kept even", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF},
+      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h34FF}, 1'b1), 32'h413E_80C0);
+    expect_word("toward zero, tie kept odd", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF},
+      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h357F}, 1'b1), 32'h413E_80C1);
+    expect_word("toward zero, tie of the mode change", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3F81},
+      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3C03}, 1'b1), 32'h413E_A1C1);
+    expect_word("nearest even, tie of the mode change", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3F81},
+      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3C03}), 32'h413E_A1C2);
+    expect_word("toward zero, no carry", one_segment(1,
+      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF},
+      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3D80, 16'h3900, 16'h3500}, 1'b1), 32'h417F_FFFF);
+    expect_word("toward zero, no carry out of the flush range", one_segment(1,
+      '{16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F},
+      '{16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1D00, 16'h1880, 16'h1480}, 1'b1), 32'h0000_0000);
+    expect_word("toward zero, overflow", one_segment(1, '{16'h4000}, '{16'h7F00}, 1'b1), 32'h7F7F_FFFF);
+    expect_word("toward zero, negative overflow", one_segment(1, '{16'h7F7F}, '{16'hFF7F}, 1'b1), 32'hFF7F_FFFF);
+    expect_word("toward zero, largest exponent", one_segment(1, '{16'h3F80}, '{16'h7F00}, 1'b1), 32'h7F00_0000);
+
+    // negative powers of two, whose leading-zero count the first stage corrects
+    expect_word("toward zero, minus one", one_segment(1, '{16'h3F80}, '{16'hBF80}, 1'b1), 32'hBF80_0000);
+    expect_word("toward zero, minus the smallest normal", one_segment(1, '{16'h2000}, '{16'hA000}, 1'b1), 32'h8080_0000);
+    expect_word("toward zero, minus two from two lanes", one_segment(1, '{16'h3F80, 16'h3F80},
+      '{16'hBFC0, 16'hBF00}, 1'b1), 32'hC000_0000);
+
+    // specials, zero and INT8 are the same in both modes
+    expect_word("toward zero, inf", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h7F80, 16'h3F80}, 1'b1), 32'h7F80_0000);
+    expect_word("toward zero, minus inf", one_segment(1, '{16'hBF80, 16'h3F80}, '{16'h7F80, 16'h3F80}, 1'b1), 32'hFF80_0000);
+    expect_word("toward zero, nan", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h7FC1, 16'h3F80}, 1'b1), 32'h7FC0_0000);
+    expect_word("toward zero, zero sum", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h3FC0, 16'hBFC0}, 1'b1), 32'h0000_0000);
+    expect_word("toward zero, int8", one_segment(0, '{16'h1103, 16'h22FE, 16'h337F}, '{16'hAA0A, 16'h55FB, 16'hFF80}, 1'b1),
+      32'hFFFF_C0A8);
+
+    // Sums of 26 and 27 bits from 13 lanes, six against weights with a
+    // significand of 255 and seven against 128
+
+    // tie, kept odd
+    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
+    elements = '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F46,
+                 16'h3F00, 16'h3ABE, 16'h36B0, 16'h0000, 16'h0000, 16'h0000};
+    expect_word("tie, kept odd, nearest even", one_segment(1, weights, elements), 32'h4152_E6B6);
+    expect_word("tie, kept odd, toward zero", one_segment(1, weights, elements, 1'b1), 32'h4152_E6B5);
+
+    // just below a tie
+    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
+    elements = '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F,
+                 16'h3F6A, 16'h3F00, 16'h3A19, 16'h3650, 16'h0000, 16'h0000};
+    expect_word("just below a tie, nearest even", one_segment(1, weights, elements), 32'h4165_1327);
+    expect_word("just below a tie, toward zero", one_segment(1, weights, elements, 1'b1), 32'h4165_1327);
+
+    // just above a tie, negative
+    weights = {same_weights(16'hBFFF, 6), same_weights(16'hBF80, 7)};
+    elements = '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h0000, 16'h0000, 16'h3F55,
+                 16'h3B3F, 16'h376C, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
+    expect_word("just above a tie, nearest even", one_segment(1, weights, elements), 32'hC10C_5C7F);
+    expect_word("just above a tie, toward zero", one_segment(1, weights, elements, 1'b1), 32'hC10C_5C7E);
+
+    // all ones, carry
+    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
+    elements = '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F,
+                 16'h3F7F, 16'h3F7F, 16'h3F1A, 16'h3F00, 16'h3B73, 16'h3778};
+    expect_word("all ones, carry, nearest even", one_segment(1, weights, elements), 32'h4180_0000);
+    expect_word("all ones, carry, toward zero", one_segment(1, weights, elements, 1'b1), 32'h417F_FFFF);
+
+    // three bits, above
+    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
+    elements = '{16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF,
+                 16'h3EFF, 16'h3EFF, 16'h3EB3, 16'h3E80, 16'h38CD, 16'h3400};
+    expect_word("three bits, above, nearest even", one_segment(1, weights, elements), 32'h4100_C0C7);
+    expect_word("three bits, above, toward zero", one_segment(1, weights, elements, 1'b1), 32'h4100_C0C6);
+
+    // largest finite
+    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
+    elements = '{16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F,
+                 16'h7D7F, 16'h7D7F, 16'h7D1A, 16'h7D00, 16'h7973, 16'h7574};
+    expect_word("largest finite, nearest even", one_segment(1, weights, elements), 32'h7F7F_FFFF);
+    expect_word("largest finite, toward zero", one_segment(1, weights, elements, 1'b1), 32'h7F7F_FFFF);
+
+    // carry overflow, negative
+    weights = {same_weights(16'hBFFF, 6), same_weights(16'hBF80, 7)};
+    elements = '{16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F,
+                 16'h7D7F, 16'h7D7F, 16'h7D1A, 16'h7D00, 16'h7973, 16'h7578};
+    expect_word("carry overflow, nearest even", one_segment(1, weights, elements), 32'hFF80_0000);
+    expect_word("carry overflow, toward zero", one_segment(1, weights, elements, 1'b1), 32'hFF7F_FFFF);
+
+    // overflow
+    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
+    elements = '{16'h7DFF, 16'h7DFF, 16'h7DFF, 16'h7DFF, 16'h0000, 16'h0000, 16'h7DFD,
+                 16'h7988, 16'h7538, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
+    expect_word("overflow, nearest even", one_segment(1, weights, elements), 32'h7F80_0000);
+    expect_word("overflow, toward zero", one_segment(1, weights, elements, 1'b1), 32'h7F7F_FFFF);
+
+    // rounds up to smallest normal, negative
+    weights = {same_weights(16'h80FF, 6), same_weights(16'h8080, 7)};
+    elements = '{16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F,
+                 16'h3D7F, 16'h3D7F, 16'h3D1A, 16'h3D00, 16'h3973, 16'h3578};
+    expect_word("rounds up to smallest normal, nearest even", one_segment(1, weights, elements), 32'h8080_0000);
+    expect_word("rounds up to smallest normal, toward zero", one_segment(1, weights, elements, 1'b1), 32'h8000_0000);
+
+    // flushes
+    weights = {same_weights(16'h00FF, 6), same_weights(16'h0080, 7)};
+    elements = '{16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F,
+                 16'h3D7F, 16'h3D7F, 16'h3D1A, 16'h3D00, 16'h3973, 16'h3574};
+    expect_word("flushes, nearest even", one_segment(1, weights, elements), 32'h0000_0000);
+    expect_word("flushes, toward zero", one_segment(1, weights, elements, 1'b1), 32'h0000_0000);
+  endtask
+
   initial begin
     arithmetic();
+    toward_zero_cases();
     loader_cases();
     $display("model self-test: %0d checks, %0d errors", checks, errors);
     if (errors == 0)
--- a/tb/dpe_quad_tb.sv
+++ b/tb/dpe_quad_tb.sv
@@ -134,6 +134,7 @@
   int      withdraw_percent = 0;     // a column or beat not taken is now and then withdrawn for a cycle
   event    sampled;
   longint  cycle = 0;
+  real     last_edge_ns = 0.0;
 
   // Each clock is made by the process that drives and samples its ports, so
   // edge, drive and sample keep their order whatever the scheduler does.
@@ -145,6 +146,7 @@
     forever begin
       clk = 1'b1;
       cycle++;
+      last_edge_ns = $realtime;
       #(quarter);
       drive();
       #(period_ns / 2.0 - quarter);
@@ -282,11 +284,108 @@
     load_stall = 0;
   endfunction
 
+  // ROUNDING MODE
+  // CONTROL bit 1 of the quad node selects rounding toward zero. Edges count
+  // from the first clk edge after the ring_clk edge at which the quad node
+  // takes a CONTROL write's data beat. A column accepted up to edge
+  // MODE_OLD_LAST reads the old mode, one from MODE_NEW_FIRST the new one, and
+  // one between may read either. A core reset returns the mode to nearest
+  // even for every column accepted after rst_n falls.
+  localparam int     MODE_OLD_LAST = -9;
+  localparam int     MODE_NEW_FIRST = -7;
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  typedef enum {WRITE_TAKEN, WRITE_DROPPED, WRITE_EITHER} write_outcome_t;
+
+  typedef struct {
+    longint edge_one;           // 0 for a core reset
+    longint either_from;        // columns accepted from here may read this mode
+    longint sure_from;          // and from here must
+    bit     toward_zero;
+    bit     seen;               // a column has shown this mode
+  } mode_event_t;
+
+  mode_event_t    mode_events[$];
+  write_outcome_t control_outcomes[$];   // the quad node's next CONTROL writes, taken when none is listed
+  longint         mode_last_seen [2];    // last column that showed each mode
+  int             mode_changes = 0;
+  int             mode_switch_low = 1 << 30;
+  int             mode_switch_high = -(1 << 30);
+
+  function automatic mode_event_t mode_event(longint edge_one, longint either_from, longint sure_from, bit toward_zero);
+    mode_event_t m;
+    m.edge_one = edge_one;
+    m.either_from = either_from;
+    m.sure_from = sure_from;
+    m.toward_zero = toward_zero;
+    m.seen = 1'b0;
+    return m;
+  endfunction
+
+  // Modes that a column accepted at edge a may read (bit 0 nearest even, bit
+  // 1 toward zero), and the latest event that governs it. Events that no
+  // later column can reach are dropped, since results come in accept order.
+  function automatic bit [1:0] modes_for(longint a, output int which);
+    bit [1:0] modes;
+    int last;
+    last = 0;
+    foreach (mode_events[i])
+      if (mode_events[i].sure_from <= a)
+        last = i;
+    repeat (last)
+      void'(mode_events.pop_front());
+    modes = 2'b01 << mode_events[0].toward_zero;
+    which = 0;
+    for (int i = 1; i < mode_events.size(); i++)
+      if (mode_events[i].either_from <= a) begin
+        modes |= 2'b01 << mode_events[i].toward_zero;
+        which = i;
+      end
+    return modes;
+  endfunction
+
+  // A column showed one mode in all the tiles that tell the modes apart. It
+  // must not go back to the mode before once a column has shown the new one.
+  function automatic void track_mode(dpe_expect e, int which, bit toward_zero);
+    mode_event_t m;
+    m = mode_events[which];
+    if (toward_zero == m.toward_zero && !m.seen) begin
+      mode_events[which].seen = 1'b1;
+      if (m.edge_one > 0 && mode_last_seen[!toward_zero] >= m.edge_one - 32) begin
+        int old_last, new_first;
+        old_last = int'(mode_last_seen[!toward_zero] - m.edge_one + 1);
+        new_first = int'(e.accept_edge - m.edge_one + 1);
+        mode_changes++;
+        if (new_first < mode_switch_low)
+          mode_switch_low = new_first;
+        if (new_first > mode_switch_high)
+          mode_switch_high = new_first;
+        $display("NOTE rounding mode %s from the column accepted at edge %0d, the one at edge %0d read the mode before",
+                 mode_name(toward_zero), new_first, old_last);
+      end
+    end else if (toward_zero != m.toward_zero && m.seen) begin
+      fail($sformatf("column %0d (edge %0d) read the rounding mode before the write after a column had read the new one",
+                     e.number, e.accept_edge));
+    end
+    mode_last_seen[toward_zero] = e.accept_edge;
+  endfunction
+
+  function automatic string mode_name(bit toward_zero);
+    if (toward_zero)
+      return "toward zero";
+    return "nearest even";
+  endfunction
+
+  function automatic void mode_reset_event();
+    mode_events.push_back(mode_event(0, cycle + 1, cycle + 1, 1'b0));
+  endfunction
+
   // CORE RESET AND CLEAR
   task automatic track_reset();
     if (rst_n === 1'b0 && core_state != CORE_RESET) begin
       core_state = CORE_RESET;
       reset_fall = cycle;
+      mode_reset_event();
       foreach (expected[i])
         expected[i].vanish = 1'b1;
     end
@@ -337,6 +436,8 @@
           else if (cycle - reset_rise != READY_EDGE + release_shift && cycle - reset_rise != READY_EDGE + release_late)
             fail($sformatf("ports ready from edge %0d after the release of rst_n, not %0d",
                            cycle - reset_rise - release_shift, READY_EDGE));
+          else
+            release_shift = int'(cycle - reset_rise) - READY_EDGE;
           clear_seen = int'(cycle - reset_rise);
           core_state = CORE_RUN;
         end else if (cycle - reset_rise == CLEAR_CYCLES + CLEAR_SLACK) begin
@@ -352,9 +453,13 @@
     return $sformatf("mask %b slots %h %h %h %h", r[163:160], r[159:120], r[119:80], r[79:40], r[39:0]);
   endfunction
 
-  task automatic check_tile(dpe_expect e, int t);
+  // Checks one tile's slots against the fold versions that the column may
+  // meet, each in the rounding modes that it may read. Returns in shown the
+  // modes whose results match, when the two modes differ for this tile.
+  task automatic check_tile(dpe_expect e, int t, bit [1:0] modes, output bit [1:0] shown);
     logic [163:0] seen;
     int low, high, new_low, new_high, loose;
+    bit differ;
     string text;
 
     seen = {result_mask[4*t +: 4], result_data[160*t +: 160]};
@@ -368,20 +473,33 @@
     new_low = 1 << 30;
     new_high = -1;
     loose = -1;
+    shown = 2'b00;
+    differ = 1'b0;
     for (int j = 0; j < e.result[t].size(); j++)
-      if (seen === 164'(e.result[t][j])) begin
-        int a, b;
-        a = low > e.first[t][j] ? low : e.first[t][j];
-        b = high < e.last[t][j] ? high : e.last[t][j];
-        if (a <= b) begin
-          if (a < new_low)
-            new_low = a;
-          if (b > new_high)
-            new_high = b;
-        end else if (loose < 0) begin
-          loose = j;
+      for (int m = 0; m < 2; m++) begin
+        tile_result_t want;
+        want = m ? e.result_toward_zero[t][j] : e.result[t][j];
+        if (e.result_toward_zero[t][j] != e.result[t][j])
+          differ = 1'b1;
+        if (seen === 164'(want)) begin
+          int a, b;
+          a = low > e.first[t][j] ? low : e.first[t][j];
+          b = high < e.last[t][j] ? high : e.last[t][j];
+          if (a <= b) begin
+            shown[m] = 1'b1;
+            if (!modes[m])
+              continue;
+            if (a < new_low)
+              new_low = a;
+            if (b > new_high)
+              new_high = b;
+          end else if (loose < 0) begin
+            loose = j;
+          end
         end
       end
+    if (!differ)
+      shown = 2'b00;
 
     if (new_high >= 0) begin
       done_low[t] = new_low;
@@ -390,15 +508,21 @@
       return;
     end
 
-    if (loose >= 0)
+    if (shown != 2'b00)
+      text = $sformatf("it reads the %s rounding mode where only %s is allowed",
+                       mode_name(shown[1]), mode_name(modes[1]));
+    else if (loose >= 0)
       text = "it matches a fold version outside what the write bubbles and load_busy allow";
     else
       text = "it matches no version of the fold";
     text = $sformatf("column %0d (edge %0d, fold %0d) tile %0d: %s\n    seen     %s",
                      e.number, e.accept_edge, e.fold, t, text, show_tile(seen));
     for (int j = 0; j < e.result[t].size(); j++)
-      text = {text, $sformatf("\n    version after write %0d (visible for writes done %0d..%0d): %s",
-                              e.first[t][j], e.first[t][j], e.last[t][j], show_tile(164'(e.result[t][j])))};
+      for (int m = 0; m < 2; m++)
+        if (modes[m])
+          text = {text, $sformatf("\n    version after write %0d (visible for writes done %0d..%0d), %s: %s",
+                                  e.first[t][j], e.first[t][j], e.last[t][j], mode_name(m[0]),
+                                  show_tile(164'(m ? e.result_toward_zero[t][j] : e.result[t][j])))};
     text = {text, $sformatf("\n    writes done before %0d..%0d, bubbles since the previous column %0d, load_busy low before %0d",
                             done_low[t], done_high[t], e.bubbles, e.settled)};
     fail(text);
@@ -413,7 +537,8 @@
       return;
     if (result_valid === 1'b1) begin
       dpe_expect e;
-      int latency;
+      int latency, which;
+      bit [1:0] modes, shown, shown_all;
       if (expected.size() == 0) begin
         fail("result_valid high with no column in flight");
         return;
@@ -431,8 +556,17 @@
       results_seen++;
       if (result_mask[3:0] != 0 && result_mask[7:4] != 0 && result_mask[11:8] != 0 && result_mask[15:12] != 0)
         results_full++;
-      for (int t = 0; t < TILES; t++)
-        check_tile(e, t);
+      modes = modes_for(e.accept_edge, which);
+      shown_all = 2'b11;
+      for (int t = 0; t < TILES; t++) begin
+        check_tile(e, t, modes, shown);
+        if (shown != 2'b00)
+          shown_all &= shown;
+      end
+      if (shown_all == 2'b00)
+        fail($sformatf("column %0d (edge %0d): the tiles read different rounding modes", e.number, e.accept_edge));
+      else if (shown_all != 2'b11)
+        track_mode(e, which, shown_all[1]);
     end else begin
       if (result_valid !== 1'b0)
         fail("result_valid unknown");
@@ -597,6 +731,9 @@
     forever begin
       ring_clk = 1'b1;
       ring_cycle++;
+      if (control_driven)
+        control_taken();
+      control_driven = 1'b0;
       #(RING_PERIOD / 4.0);
       ring_drive();
       #(RING_PERIOD / 4.0);
@@ -607,6 +744,29 @@
     end
   end
 
+  // A CONTROL write's data beat driven to the quad node is taken at the next
+  // ring_clk edge, where the write's window for the rounding mode is set.
+  bit       driven_in_frame = 1'b0;
+  bit [7:0] driven_header = '0;
+  bit       control_driven = 1'b0;
+  bit [7:0] control_value = '0;
+  real      control_lead = 0.0;     // time from that ring_clk edge to edge 1
+
+  task automatic control_taken();
+    write_outcome_t outcome;
+    outcome = WRITE_TAKEN;
+    if (control_outcomes.size() > 0)
+      outcome = control_outcomes.pop_front();
+    control_lead = last_edge_ns + period_ns - $realtime;
+    if (trace)
+      $display("TRACE ring CONTROL write %h to the quad node before clk edge %0d, %0.3f ns ahead, %s",
+               control_value, cycle + 1, control_lead, outcome.name());
+    if (outcome == WRITE_DROPPED)
+      return;
+    mode_events.push_back(mode_event(cycle + 1, cycle + 1 + MODE_OLD_LAST,
+                                     outcome == WRITE_TAKEN ? cycle + MODE_NEW_FIRST : NEVER, control_value[1]));
+  endtask
+
   task automatic ring_drive();
     ring_beat_t b;
     if (!ring_reset_async) begin
@@ -621,6 +781,15 @@
       b = ring_queue.pop_front();
     ring_in_valid = b.valid;
     ring_in_data = b.data;
+
+    // frames as the quad node parses them
+    control_driven = b.valid && driven_in_frame && driven_header == ring_head(0, 1'b1, 1);
+    if (control_driven)
+      control_value = b.data;
+    if (b.valid && !driven_in_frame)
+      driven_header = b.data;
+    driven_in_frame = b.valid && !driven_in_frame && ring_rst_n === 1'b1;
+
     ring_driven[ring_cycle] = b;
     if (ring_driven.exists(ring_cycle - 32))
       ring_driven.delete(ring_cycle - 32);
@@ -1136,7 +1305,6 @@
   // RUN: FORMATS
   task automatic run_formats();
     dpe_record r;
-    bit [255:0] base, data;
 
     // tile 0: specials, one segment each
     r = new(0, 0, 1);
@@ -1190,43 +1358,8 @@
     end
     wait_loaded();
 
-    // hand-made columns on fold 0
-    base = fill(16'h3F80);
-    column(0, base);
-    column(0, put(base, 0, 16'h7F80));
-    column(0, put(put(base, 0, 16'h7F80), 1, 16'hFF80));
-    column(0, put(base, 0, 16'h7FC1));
-    column(0, put(base, 3, 16'h7F80));
-    column(0, put(base, 5, 16'h0000));
-    column(0, put(base, 5, 16'h0001));
-    column(0, put(put(base, 4, 16'h7F7F), 5, 16'h7F7F));
-    column(0, put(put(base, 4, 16'hFF7F), 5, 16'h7F7F));
-    data = '0;
-    column(0, put(put(data, 6, 16'h0080), 7, 16'h0080));
-    column(0, put(put(data, 6, 16'h8080), 7, 16'h0080));
-    column(0, put(put(data, 6, 16'h1F80), 7, 16'h0000));
-    column(0, put(put(data, 6, 16'h2000), 7, 16'h0000));
-    data = fill(16'h0000);
-    data = put(put(put(put(data, 0, 16'h3FFF), 1, 16'h3FFF), 2, 16'h3FFF), 3, 16'h34FF);
-    column(0, data);
-    column(0, put(data, 3, 16'h357F));
-    column(0, put(put(put(put(data, 0, 16'hBFFF), 1, 16'hBFFF), 2, 16'hBFFF), 3, 16'hB57F));
-    column(0, put(put(fill(16'h0000), 8, 16'h3FC0), 9, 16'hBFC0));
-    column(0, fill(16'h0000));
-    column(0, fill(16'hAB80));
-    column(0, fill(16'h7F7F));
-    column(0, fill(16'h0080));
-    column(0, fill(16'hFFFF));
-    for (int i = 0; i < 40; i++)
-      column(0, random_column(100, 150, 20));
-
-    // random columns over the other folds
-    for (int i = 0; i < 400; i++) begin
-      int low, high;
-      low = 1 + below(60);
-      high = 150 + below(104);
-      random_column_on(1, 3, low, high, 5);
-    end
+    hand_made_columns();
+    wide_columns();
     quiet();
 
     // four-segment folds with one long segment, so that each segment's adder
@@ -1250,8 +1383,7 @@
       end
     end
     wait_loaded();
-    for (int i = 0; i < 720; i++)
-      column(5 + i % 12, random_column(116 + below(8), 126 + below(14), 0));
+    long_segment_columns(720);
     quiet();
 
     // rounding carries, also out of the flush range, in a fold of their own
@@ -1264,12 +1396,7 @@
     r.finish();
     send(r);
     wait_loaded();
-    data = put(put(put(fill(16'h3FFF), 4, 16'h3D80), 5, 16'h3900), 6, 16'h3500);
-    column(4, data);
-    column(4, put(data, 6, 16'h3480));
-    data = put(put(put(fill(16'h1F7F), 4, 16'h1D00), 5, 16'h1880), 6, 16'h1480);
-    column(4, data);
-    column(4, put(data, 6, 16'h1400));
+    carry_columns();
     quiet();
 
     // Rounding in every slot. Each segment holds three products at Emax and
@@ -1290,15 +1417,223 @@
       send(r);
     end
     wait_loaded();
+    slot_columns();
+    quiet();
+
+    // Toward zero. The cases of the rounding folds run in both modes and
+    // again after the mode returns to nearest even, the other cases once in
+    // each mode.
+    load_rounding_folds();
+    rounding_columns();
+    quiet();
+    ring_write(0, 1, 8'h02);
+    hand_made_columns();
+    wide_columns();
+    long_segment_columns(240);
+    carry_columns();
+    slot_columns();
+    rounding_columns();
+    quiet();
+    ring_write(0, 1, 8'h00);
+    rounding_columns();
+    carry_columns();
+    quiet();
+  endtask
+
+  // hand-made columns on fold 0
+  task automatic hand_made_columns();
+    bit [255:0] base, data;
+
+    base = fill(16'h3F80);
+    column(0, base);
+    column(0, put(base, 0, 16'h7F80));
+    column(0, put(put(base, 0, 16'h7F80), 1, 16'hFF80));
+    column(0, put(base, 0, 16'h7FC1));
+    column(0, put(base, 3, 16'h7F80));
+    column(0, put(base, 5, 16'h0000));
+    column(0, put(base, 5, 16'h0001));
+    column(0, put(put(base, 4, 16'h7F7F), 5, 16'h7F7F));
+    column(0, put(put(base, 4, 16'hFF7F), 5, 16'h7F7F));
+    data = '0;
+    column(0, put(put(data, 6, 16'h0080), 7, 16'h0080));
+    column(0, put(put(data, 6, 16'h8080), 7, 16'h0080));
+    column(0, put(put(data, 6, 16'h1F80), 7, 16'h0000));
+    column(0, put(put(data, 6, 16'h2000), 7, 16'h0000));
+    data = fill(16'h0000);
+    data = put(put(put(put(data, 0, 16'h3FFF), 1, 16'h3FFF), 2, 16'h3FFF), 3, 16'h34FF);
+    column(0, data);
+    column(0, put(data, 3, 16'h357F));
+    column(0, put(put(put(put(data, 0, 16'hBFFF), 1, 16'hBFFF), 2, 16'hBFFF), 3, 16'hB57F));
+    column(0, put(put(fill(16'h0000), 8, 16'h3FC0), 9, 16'hBFC0));
+    column(0, fill(16'h0000));
+    column(0, fill(16'hAB80));
+    column(0, fill(16'h7F7F));
+    column(0, fill(16'h0080));
+    column(0, fill(16'hFFFF));
+    for (int i = 0; i < 40; i++)
+      column(0, random_column(100, 150, 20));
+  endtask
+
+  // random columns over folds 1 to 3
+  task automatic wide_columns();
+    for (int i = 0; i < 400; i++) begin
+      int low, high;
+      low = 1 + below(60);
+      high = 150 + below(104);
+      random_column_on(1, 3, low, high, 5);
+    end
+  endtask
+
+  task automatic long_segment_columns(int count);
+    for (int i = 0; i < count; i++)
+      column(5 + i % 12, random_column(116 + below(8), 126 + below(14), 0));
+  endtask
+
+  task automatic carry_columns();
+    bit [255:0] data;
+
+    data = put(put(put(fill(16'h3FFF), 4, 16'h3D80), 5, 16'h3900), 6, 16'h3500);
+    column(4, data);
+    column(4, put(data, 6, 16'h3480));
+    data = put(put(put(fill(16'h1F7F), 4, 16'h1D00), 5, 16'h1880), 6, 16'h1480);
+    column(4, data);
+    column(4, put(data, 6, 16'h1400));
+  endtask
+
+  task automatic slot_columns();
+    bit [255:0] data;
+
     for (int i = 0; i < 200; i++) begin
       data = '0;
       for (int row = 0; row < 16; row++)
         data = put(data, row, bf16(1'b0, 127, 'h70 + below(16)));
       column(18, data);
     end
-    quiet();
   endtask
 
+  // ROUNDING FOLDS
+  // A case is one column. Rows 0 to 12 feed a segment of 13 lanes, rows 0 to
+  // 5 against weights with a significand of 255 and rows 6 to 12 against
+  // weights of 128, and rows 13 to 15 feed one lane each in the other three
+  // segments. Folds 20 to 23 hold the long segment in slot 0 to 3 of each
+  // tile, with weights at exponent 127, and folds 24 to 27 the same at
+  // exponent 1 for the flush range. Tiles 1 and 3 hold negated weights, so
+  // every case runs with both signs in every slot. Fold 28 holds four one-lane
+  // segments for powers of two.
+  localparam int ROUNDING_FOLD = 20;
+  localparam int POWER_FOLD = 28;
+
+  typedef struct {
+    bit         low;          // folds at exponent 1
+    bit [255:0] data;
+  } rounding_case_t;
+
+  rounding_case_t rounding_cases[$];
+
+  function automatic void add_rounding_case(bit low, bit [15:0] rows[$]);
+    rounding_case_t c;
+    c.low = low;
+    c.data = '0;
+    foreach (rows[r])
+      c.data = put(c.data, r, rows[r]);
+    rounding_cases.push_back(c);
+  endfunction
+
+  task automatic load_rounding_folds();
+    dpe_record r;
+    weight_list_t w;
+    bit [15:0] power [TILES] = '{16'h3F80, 16'hBF80, 16'h2000, 16'hA000};
+
+    for (int t = 0; t < TILES; t++)
+      for (int f = 0; f < 8; f++) begin
+        int exponent, single;
+        bit sign;
+        sign = t % 2;
+        exponent = f < 4 ? 127 : 1;
+        w = same_weights(bf16(sign, exponent, 'h7F), 6);
+        w = {w, same_weights(bf16(sign, exponent, 0), 7)};
+        single = 13;
+        r = new(t, ROUNDING_FOLD + f, 1);
+        for (int k = 0; k < 4; k++)
+          if (k == f % 4) begin
+            r.add_column(8'(8'h80 + 4 * f + k), 16'h1FFF, w);
+          end else begin
+            r.add_column(8'(8'h80 + 4 * f + k), 16'h0001 << single, '{bf16(sign, exponent, 0)});
+            single++;
+          end
+        r.finish();
+        send(r);
+      end
+
+    for (int t = 0; t < TILES; t++) begin
+      r = new(t, POWER_FOLD, 1);
+      for (int k = 0; k < 4; k++)
+        r.add_column(8'(8'hA0 + 4 * t + k), 16'h0001 << k, '{power[t]});
+      r.finish();
+      send(r);
+    end
+    wait_loaded();
+
+    rounding_cases.delete();
+    // tie, kept odd
+    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F46, 16'h3F00,
+                             16'h3ABE, 16'h36B0, 16'h0000, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
+    // tie, kept even
+    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h0000, 16'h0000, 16'h3F7F, 16'h3F7A,
+                             16'h3F00, 16'h3B58, 16'h3748, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
+    // just below a tie
+    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F6A,
+                             16'h3F00, 16'h3A19, 16'h3650, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
+    // just above a tie
+    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h0000, 16'h0000, 16'h3F55, 16'h3B3F,
+                             16'h376C, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
+    // all ones, carry
+    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F,
+                             16'h3F7F, 16'h3F1A, 16'h3F00, 16'h3B73, 16'h3778, 16'h3D15, 16'h3CEA, 16'h3C33});
+    // three bits, tie
+    add_rounding_case(0, '{16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF,
+                             16'h3EFF, 16'h3EAD, 16'h3E80, 16'h3A7E, 16'h35C0, 16'h3C95, 16'h3C6A, 16'h3BB3});
+    // three bits, above
+    add_rounding_case(0, '{16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF,
+                             16'h3EFF, 16'h3EB3, 16'h3E80, 16'h38CD, 16'h3400, 16'h3C95, 16'h3C6A, 16'h3BB3});
+    // three bits, below
+    add_rounding_case(0, '{16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF,
+                             16'h3EFF, 16'h3EF8, 16'h3E80, 16'h3A91, 16'h36EC, 16'h3C95, 16'h3C6A, 16'h3BB3});
+    // largest finite
+    add_rounding_case(0, '{16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F,
+                             16'h7D7F, 16'h7D1A, 16'h7D00, 16'h7973, 16'h7574, 16'h7B15, 16'h7AEA, 16'h7A33});
+    // carry overflow
+    add_rounding_case(0, '{16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F,
+                             16'h7D7F, 16'h7D1A, 16'h7D00, 16'h7973, 16'h7578, 16'h7B15, 16'h7AEA, 16'h7A33});
+    // overflow
+    add_rounding_case(0, '{16'h7DFF, 16'h7DFF, 16'h7DFF, 16'h7DFF, 16'h0000, 16'h0000, 16'h7DFD, 16'h7988,
+                             16'h7538, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h7B95, 16'h7B6A, 16'h7AB3});
+    // exact
+    add_rounding_case(0, '{16'h3F7F, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3F5F, 16'h3B57,
+                             16'h3754, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
+    // rounds up to smallest normal
+    add_rounding_case(1, '{16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F,
+                             16'h3D7F, 16'h3D1A, 16'h3D00, 16'h3973, 16'h3578, 16'h3B15, 16'h3AEA, 16'h3A33});
+    // flushes
+    add_rounding_case(1, '{16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F,
+                             16'h3D7F, 16'h3D1A, 16'h3D00, 16'h3973, 16'h3574, 16'h3B15, 16'h3AEA, 16'h3A33});
+    // smallest exponent tie
+    add_rounding_case(1, '{16'h3DFF, 16'h3DFF, 16'h3DFF, 16'h3DFF, 16'h0000, 16'h0000, 16'h3DA9, 16'h398D,
+                             16'h3440, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3B95, 16'h3B6A, 16'h3AB3});
+  endtask
+
+  // Every case in every slot, then powers of two, whose leading-zero count
+  // the first normalize stage corrects when they are negative (-1 from
+  // 0xBF80 by 0x3F80, the smallest normal number from 0xA000 by 0x2000).
+  task automatic rounding_columns();
+    foreach (rounding_cases[i])
+      for (int k = 0; k < 4; k++)
+        column(ROUNDING_FOLD + 4 * rounding_cases[i].low + k, rounding_cases[i].data);
+    column(POWER_FOLD, fill(16'h3F80));
+    column(POWER_FOLD, fill(16'hBF80));
+    column(POWER_FOLD, fill(16'h2000));
+    column(POWER_FOLD, fill(16'hA000));
+  endtask
   // RUN: PACKING
   task automatic run_packing();
     dpe_record r;
@@ -1655,6 +1990,77 @@
     quiet();
   endtask
 
+  // ROUNDING MODE CHANGES
+  // In the mode fold every slot sums three lanes of 0x3FFF by 0x3FFF and one
+  // of 0x3F81 by 0x3C03, a tie that rounds to 0x413EA1C2 to nearest even and
+  // to 0x413EA1C1 toward zero, negated in tiles 1 and 3.
+  localparam int MODE_FOLD = 9;
+
+  task automatic load_mode_fold();
+    dpe_record r;
+    for (int t = 0; t < TILES; t++) begin
+      bit sign;
+      sign = t % 2;
+      r = new(t, MODE_FOLD, 1);
+      for (int k = 0; k < 4; k++)
+        r.add_column(8'(8'hD0 + 4 * t + k), 16'h000F << (4 * k),
+                     '{bf16(sign, 127, 'h7F), bf16(sign, 127, 'h7F), bf16(sign, 127, 'h7F), bf16(sign, 127, 'h01)});
+      r.finish();
+      send(r);
+    end
+    wait_loaded();
+  endtask
+
+  task automatic mode_columns(int n);
+    bit [255:0] data;
+    data = '0;
+    for (int row = 0; row < 16; row++)
+      data = put(data, row, row % 4 == 3 ? 16'h3C03 : 16'h3FFF);
+    repeat (n)
+      column(MODE_FOLD, data);
+  endtask
+
+  // A CONTROL write to the quad node while mode columns stream at one a
+  // cycle. The write waits for a ring cycle whose edge, at which the node
+  // takes the data beat, leads the next clk edge by lead_low to lead_high ns.
+  task automatic mode_change(bit toward_zero, real lead_low, real lead_high);
+    real taken_at, lead;
+    ring_settle();
+    for (int n = 0; n < 1000; n++) begin
+      taken_at = RING_START + RING_PERIOD * real'(ring_cycle + 2);
+      lead = period_ns / 2.0 + period_ns * $ceil((taken_at - period_ns / 2.0) / period_ns) - taken_at;
+      if (lead >= lead_low && lead < lead_high)
+        break;
+      ring_cycles(1);
+    end
+    ring_send(ring_head(0, 1'b1, 1), {6'd0, toward_zero, 1'b0});
+    mode_columns(48);
+    ring_settle();
+    wait_results();
+    $display("NOTE CONTROL write to %s, its data beat taken %0.3f ns ahead of edge 1",
+             mode_name(toward_zero), control_lead);
+  endtask
+
+  // A second CONTROL write whose header enters ring_in five ring cycles
+  // after the first finds the crossing busy, is dropped with STATUS bit 0 and
+  // leaves the mode as the first write set it.
+  task automatic mode_write_dropped(bit toward_zero);
+    ring_settle();
+    control_outcomes.push_back(WRITE_TAKEN);
+    control_outcomes.push_back(WRITE_DROPPED);
+    ring_send(ring_head(0, 1'b1, 1), {6'd0, toward_zero, 1'b0});
+    repeat (3)
+      ring_queue.push_back('0);
+    ring_send(ring_head(0, 1'b1, 1), {6'd0, !toward_zero, 1'b0});
+    mode_columns(80);
+    ring_settle();
+    wait_results();
+    ring_expect(0, 3, 8'h01, "STATUS after a CONTROL write into a busy crossing");
+    ring_expect(0, 1, {6'd0, toward_zero, 1'b0}, "CONTROL after a dropped write");
+    mode_columns(16);
+    wait_results();
+  endtask
+
   // RUN: RING
   task automatic run_ring();
     bit [7:0] status, value;
@@ -1741,7 +2147,25 @@
     for (int n = 0; n < 5; n++)
       ring_write(n, 1, 8'h00);
 
-    // core-side writes during a core reset
+    // The rounding mode switches inside its window, once, at ring_clk edges
+    // that lead the next clk edge by 1 ps to the whole period.
+    load_mode_fold();
+    mode_columns(16);
+    for (int i = 0; i < 10; i++) begin
+      real low;
+      low = i == 0 ? 0.0 : (i == 9 ? period_ns - 0.004 : 0.1 * real'(i) - 0.03);
+      mode_change(i % 2 == 0, low, i == 0 ? 0.004 : low + 0.03);
+    end
+    mode_write_dropped(1'b1);
+    mode_write_dropped(1'b0);
+    $display("NOTE rounding mode changes: %0d seen, each from the column accepted at edge %0d to %0d",
+             mode_changes, mode_switch_low, mode_switch_high);
+    ring_write(0, 1, 8'h02);
+    mode_columns(16);
+    wait_results();
+
+    // Core-side writes during a core reset. The mode is toward zero before
+    // it, and the core reset returns it to nearest even.
     rst_n_next = 1'b0;
     ring_cycles(6);
     ring_read(1, 3, status);
@@ -1750,6 +2174,8 @@
     ring_write(1, 2, 8'h77);
     ring_write(0, 2, 8'h66);
     ring_write(4, 1, 8'h55);
+    control_outcomes.push_back(WRITE_DROPPED);
+    ring_write(0, 1, 8'h02);
     ring_expect(1, 3, 8'h0A, "STATUS after a write during core reset");
     ring_expect(1, 3, 8'h08, "STATUS read again during core reset");
     ring_expect(0, 3, 8'h0A, "STATUS of the quad node");
@@ -1796,6 +2222,9 @@
     wait_loaded();
     sweep(0, 4);
     quiet();
+    load_mode_fold();
+    mode_columns(16);
+    quiet();
   endtask
 
   // RUN: RING RESET
@@ -1806,6 +2235,36 @@
       ring_expect(n, 2, scratch_model[n], what);
   endtask
 
+  // Two writes to one node whose headers enter ring_in six ring cycles apart
+  // are both taken. At five cycles the second is dropped with STATUS bit 0.
+  // A read whose data beat follows the data beat of a taken write by four
+  // cycles returns the written value.
+  task automatic write_spacing(int node, int spacing);
+    bit [7:0] first_value, second_value, status;
+    bit [7:0] values[$];
+    first_value = 8'h20 + 8'(16 * node + spacing);
+    second_value = ~first_value;
+    ring_reads.delete();
+    ring_send(ring_head(node, 1'b1, 2), first_value);
+    repeat (spacing - 2)
+      ring_queue.push_back('0);
+    ring_send(ring_head(node, 1'b1, 2), second_value);
+    ring_queue.push_back('0);
+    ring_queue.push_back('0);
+    ring_send(ring_head(node, 1'b0, 2), 8'h00);
+    ring_batch(values);
+    ring_read(node, 3, status);
+    scratch_model[node] = spacing > 5 ? second_value : first_value;
+    if (values.size() != 1 || values[0] !== scratch_model[node])
+      fail($sformatf("node %0d, writes %0d ring cycles apart: a read four cycles behind the last taken write did not return %h",
+                     node, spacing, scratch_model[node]));
+    if (status !== (spacing > 5 ? 8'h00 : 8'h01))
+      fail($sformatf("node %0d, writes %0d ring cycles apart: STATUS reads %h", node, spacing, status));
+    ring_expect(node, 2, scratch_model[node], $sformatf("SCRATCH after two writes %0d ring cycles apart", spacing));
+    $display("NOTE node %0d, writes %0d ring cycles apart: STATUS %h, SCRATCH and the read four cycles behind %h, written %h then %h",
+             node, spacing, status, values.size() > 0 ? values[0] : 8'h00, first_value, second_value);
+  endtask
+
   task automatic run_ring_reset();
     int first_taken;
 
@@ -1815,6 +2274,13 @@
       ring_write(n, 2, scratch_model[n]);
     end
 
+    // write spacing at every node, with columns streaming
+    stream_for(600, 0, 12);
+    for (int n = 0; n < 5; n++)
+      for (int spacing = 5; spacing <= 7; spacing++)
+        write_spacing(n, spacing);
+    wait_streamed();
+
     // ring reset in mid-traffic, the core goes on and keeps its registers
     stream_for(1500, 0, 12);
     send(random_record(2, 3, 1, 6, 4, 12));
@@ -1942,6 +2408,8 @@
 
     // every other write goes to CONTROL, with bit 0 holding the tile open
     crossing = k % 2 == 1 ? 1 : 2;
+    if (node == 0 && crossing == 1)
+      control_outcomes.push_back(WRITE_EITHER);
     ring_send(ring_head(node, 1'b1, crossing), 8'h61 + 8'(2 * k));
     while (ring_queue.size() > 0)
       @(ring_sampled);
@@ -2098,6 +2566,51 @@
     wait_streamed();
   endtask
 
+  // Core reset released offset ns from clk edge E, with a column and a record
+  // on the pins from the first cycle after the release.
+  // Edge 1 is E for a release before it and E + 1 for one after it, and a
+  // release within SYNC_WINDOW of E may take either.
+  int release_early = 0;
+  int release_later = 0;
+
+  task automatic core_release_at(real offset);
+    longint near_edge, first;
+    real release_time;
+    quiet();
+    rst_n_next = 1'b0;
+    cycles(RESET_LEAST + 1);
+    near_edge = cycle + 2;
+    release_time = (real'(near_edge) - 0.5) * period_ns + offset;
+    reset_async = 1'b1;
+    rst_n_next = 1'b1;
+    #(release_time - $realtime);
+    rst_n = 1'b1;
+    reset_async = 1'b0;
+    cycles(1);
+
+    // the ports are ready from edge 262 counted from edge 1
+    release_shift = int'(near_edge - reset_rise - 1);
+    release_late = release_shift + 1;
+    if (offset <= -SYNC_WINDOW)
+      release_late = release_shift;
+    if (offset >= SYNC_WINDOW)
+      release_shift = release_late;
+    column(0, random_column(116, 138, 0));
+    send(random_record(0, 0, 1, 2, 3, 8));
+    wait_ready();
+
+    first = reset_rise + 1 + release_shift;
+    if (first == near_edge)
+      release_early++;
+    else
+      release_later++;
+    $display("NOTE rst_n released %0.3f ns from clk edge %0d, taken as edge 1 by edge %0d", offset, near_edge, first);
+    check_first_access($sformatf("the release %0.3f ns from a clk edge", offset));
+    release_shift = 0;
+    release_late = 0;
+    wait_loaded();
+  endtask
+
   task automatic run_reset_limits();
     real offsets [16] = '{3.1, -2.7, 0.6, -0.4, 0.2, -0.12, 0.04, -0.03, 0.01, -0.004, 0.0, 0.002, -0.001, 1.3, -1.9, 4.4};
 
@@ -2113,6 +2626,13 @@
     // ring resets released at many phases against both clocks
     for (int j = 0; j < 16; j++)
       ring_reset_crossing(j, offsets[j]);
+
+    // core resets released in 5 ps steps across a clk edge
+    for (int step = -12; step <= 12; step++)
+      core_release_at(0.005 * real'(step));
+    core_release_at(-0.2);
+    core_release_at(0.2);
+    $display("NOTE rst_n releases across a clk edge: %0d taken at that edge, %0d at the next", release_early, release_later);
     $display("NOTE writes at the end of the clear: %0d taken, %0d dropped with STATUS bit 1", late_taken, late_dropped);
     $display("NOTE writes crossing at a ring reset: %0d took effect, %0d did not", crossing_new, crossing_old);
     wait_loaded();
@@ -2219,6 +2739,8 @@
     for (int i = 0; i < 8; i++)
       void'(random32());
     $display("NOTE run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+    mode_events.push_back(mode_event(0, 0, 0, 1'b0));
+    mode_last_seen = '{-1000, -1000};
 
     if (test_name == "reset_limits")
       start_short();
