`timescale 1ns/1ps

module dpe_model_tb;
  import dpe_model_pkg::*;

  int errors = 0;
  int checks = 0;

  function automatic void expect_word(string name, bit [31:0] seen, bit [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("ERROR %s: got %h, want %h", name, seen, wanted);
    end
  endfunction

  function automatic bit [255:0] put(bit [255:0] data, int row, bit [15:0] value);
    data[16*row +: 16] = value;
    return data;
  endfunction

  // one segment over lanes 0 to n-1 on rows 0 to n-1
  function automatic fold_t segment_fold(bit format, bit [15:0] weights[$]);
    fold_t f;
    f = '0;
    f.format = format;
    foreach (weights[i]) begin
      f.weight[i] = weights[i];
      f.row[i] = 4'(i);
    end
    f.seg_end[weights.size()-1] = 1'b1;
    f.count = 3'd1;
    f.column[0] = 8'h5A;
    return f;
  endfunction

  function automatic bit [31:0] value_of(fold_t f, bit [255:0] data, int s, bit toward_zero = 1'b0);
    tile_result_t r;
    r = apply_fold(f, data, toward_zero);
    return r.slot[s][31:0];
  endfunction

  function automatic bit [31:0] one_segment(bit format, bit [15:0] weights[$], bit [15:0] elements[$],
                                            bit toward_zero = 1'b0);
    bit [255:0] data;
    data = '0;
    foreach (elements[i])
      data = put(data, i, elements[i]);
    return value_of(segment_fold(format, weights), data, 0, toward_zero);
  endfunction

  // ARITHMETIC
  task automatic arithmetic();
    fold_t f;
    bit [255:0] data;
    tile_result_t r;

    // INT8, upper bytes ignored
    expect_word("int8 mixed", one_segment(0, '{16'h1103, 16'h22FE, 16'h337F}, '{16'hAA0A, 16'h55FB, 16'hFF80}), 32'hFFFF_C0A8);
    expect_word("int8 16 x -128 squared", one_segment(0,
      '{16'h0080, 16'h0080, 16'h0080, 16'h0080, 16'h0080, 16'h0080, 16'h0080, 16'h0080,
        16'h0080, 16'h0080, 16'h0080, 16'h0080, 16'h0080, 16'h0080, 16'h0080, 16'h0080},
      '{16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80,
        16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80, 16'hAB80}), 32'h0004_0000);

    // BF16 normal values
    expect_word("1 x 1", one_segment(1, '{16'h3F80}, '{16'h3F80}), 32'h3F80_0000);
    expect_word("1.5 x 2 - 0.5 x 1", one_segment(1, '{16'h4000, 16'h3F80}, '{16'h3FC0, 16'hBF00}), 32'h4020_0000);
    expect_word("truncated small term", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h3F80, 16'hB5FF}), 32'h3F7F_FFE8);
    expect_word("zero sum is plus zero", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h3FC0, 16'hBFC0}), 32'h0000_0000);
    expect_word("subnormal operand is zero", one_segment(1, '{16'h3F80, 16'h0012}, '{16'h3F80, 16'h4000}), 32'h3F80_0000);

    // rounding, ties to even and the carry out
    expect_word("tie stays even", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF},
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h34FF}), 32'h413E_80C0);
    expect_word("tie rounds up to even", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF},
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h357F}), 32'h413E_80C2);
    expect_word("rounding carry", one_segment(1,
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF},
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3D80, 16'h3900, 16'h3500}), 32'h4180_0000);
    expect_word("rounding carry out of the flush range", one_segment(1,
      '{16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F},
      '{16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1D00, 16'h1880, 16'h1480}), 32'h0080_0000);

    // range limits
    expect_word("smallest normal", one_segment(1, '{16'h2000}, '{16'h2000}), 32'h0080_0000);
    expect_word("half the smallest normal flushes", one_segment(1, '{16'h2000}, '{16'h1F80}), 32'h0000_0000);
    expect_word("negative flush", one_segment(1, '{16'h0D80}, '{16'h8D80}), 32'h8000_0000);
    expect_word("largest exponent", one_segment(1, '{16'h3F80}, '{16'h7F00}), 32'h7F00_0000);
    expect_word("overflow", one_segment(1, '{16'h4000}, '{16'h7F00}), 32'h7F80_0000);
    expect_word("negative overflow", one_segment(1, '{16'h7F7F}, '{16'hFF7F}), 32'hFF80_0000);

    // specials
    expect_word("inf", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h7F80, 16'h3F80}), 32'h7F80_0000);
    expect_word("minus inf", one_segment(1, '{16'hBF80, 16'h3F80}, '{16'h7F80, 16'h3F80}), 32'hFF80_0000);
    expect_word("inf minus inf", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h7F80, 16'hFF80}), 32'h7FC0_0000);
    expect_word("inf times zero", one_segment(1, '{16'h0000, 16'h3F80}, '{16'h7F80, 16'h3F80}), 32'h7FC0_0000);
    expect_word("nan", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h7FC1, 16'h3F80}), 32'h7FC0_0000);

    // one exponent for the fold, specials kept out of it
    f = '0;
    f.format = 1'b1;
    f.weight[0] = 16'h3F80;
    f.weight[1] = 16'h3F80;
    f.weight[2] = 16'h3F80;
    f.row[0] = 4'd0;
    f.row[1] = 4'd1;
    f.row[2] = 4'd2;
    f.seg_end[0] = 1'b1;
    f.seg_end[1] = 1'b1;
    f.seg_end[2] = 1'b1;
    f.count = 3'd3;
    f.column[0] = 8'h10;
    f.column[1] = 8'h11;
    f.column[2] = 8'h12;
    f.weight[7] = 16'h7F00;   // outside every segment
    f.row[7] = 4'd3;
    data = '0;
    data = put(data, 0, 16'h3F80);
    data = put(data, 1, 16'h7F80);
    data = put(data, 2, 16'h4000);
    data = put(data, 3, 16'h7F00);
    r = apply_fold(f, data);
    expect_word("mask", 32'(r.mask), 32'h7);
    expect_word("segment 0 beside inf", r.slot[0][31:0], 32'h3F80_0000);
    expect_word("segment 1 inf", r.slot[1][31:0], 32'h7F80_0000);
    expect_word("segment 2", r.slot[2][31:0], 32'h4000_0000);
    expect_word("column index", 32'(r.slot[2][39:32]), 32'h12);
    expect_word("masked slot", 32'(r.slot[3]), 32'h0);
    data = put(data, 2, 16'h6F80);
    r = apply_fold(f, data);
    expect_word("segment 0 under a large neighbour", r.slot[0][31:0], 32'h0000_0000);
    expect_word("large neighbour", r.slot[2][31:0], 32'h6F80_0000);
  endtask

  // LOADER
  function automatic int run_record(dpe_loader l, load_beat_t beats[$]);
    l.writes.delete();
    foreach (beats[i])
      l.beat(beats[i].first, beats[i].last, beats[i].data);
    return l.writes.size();
  endfunction

  function automatic void expect_fold(string name, fold_write_t w, int tile, int number, int count,
                                      bit [15:0] seg_end, int lanes);
    expect_word({name, " tile"}, 32'(w.tile), 32'(tile));
    expect_word({name, " number"}, 32'(w.number), 32'(number));
    expect_word({name, " count"}, 32'(w.fold.count), 32'(count));
    expect_word({name, " ends"}, 32'(w.fold.seg_end), 32'(seg_end));
    for (int i = lanes; i < LANES; i++)
      expect_word($sformatf("%s lane %0d zero", name, i), {w.fold.weight[i], 12'd0, w.fold.row[i]}, 32'd0);
  endfunction

  typedef bit [15:0] weight_list_t[$];

  function automatic weight_list_t weights_of(int n, int base);
    weight_list_t w;
    for (int i = 0; i < n; i++)
      w.push_back(16'(base + i));
    return w;
  endfunction

  task automatic loader_cases();
    dpe_loader l;
    dpe_record r;
    int n;
    l = new();

    // two rows of one column
    r = new(2, 5, 1);
    r.add_column(8'h07, 16'h0005, '{16'h1111, 16'h2222});
    r.finish();
    n = run_record(l, r.beats);
    expect_word("simple writes", n, 1);
    expect_fold("simple", l.writes[0], 2, 5, 1, 16'h0002, 2);
    expect_word("simple weight 1", 32'(l.writes[0].fold.weight[1]), 32'h2222);
    expect_word("simple row 1", 32'(l.writes[0].fold.row[1]), 32'd2);
    expect_word("simple format", 32'(l.writes[0].fold.format), 32'd1);
    expect_word("simple column", 32'(l.writes[0].fold.column[0]), 32'h07);

    // a 16-row column starting at lane 9 splits at lane 15
    r = new(0, 10, 0);
    r.add_column(8'h01, 16'h01FF, weights_of(9, 16'h0100));
    r.add_column(8'h02, 16'hFFFF, weights_of(16, 16'h0200));
    r.finish();
    n = run_record(l, r.beats);
    expect_word("split writes", n, 2);
    expect_fold("split first", l.writes[0], 0, 10, 2, 16'h8100, 16);
    expect_fold("split second", l.writes[1], 0, 11, 1, 16'h0100, 9);
    expect_word("split part index", 32'(l.writes[1].fold.column[0]), 32'h02);
    expect_word("split part row", 32'(l.writes[1].fold.row[0]), 32'd7);
    expect_word("split part weight", 32'(l.writes[1].fold.weight[0]), 32'h0207);

    // a 16-row column starting at lane 15
    r = new(1, 20, 0);
    r.add_column(8'h01, 16'h7FFF, weights_of(15, 16'h0100));
    r.add_column(8'h02, 16'hFFFF, weights_of(16, 16'h0200));
    r.finish();
    n = run_record(l, r.beats);
    expect_word("late split writes", n, 2);
    expect_fold("late split first", l.writes[0], 1, 20, 2, 16'hC000, 16);
    expect_fold("late split second", l.writes[1], 1, 21, 1, 16'h4000, 15);

    // a fifth column opens a new fold
    r = new(3, 30, 0);
    for (int c = 0; c < 5; c++)
      r.add_column(8'(c), 16'h0001, '{16'(c + 1)});
    r.finish();
    n = run_record(l, r.beats);
    expect_word("four segment writes", n, 2);
    expect_fold("four segments", l.writes[0], 3, 30, 4, 16'h000F, 4);
    expect_fold("fifth column", l.writes[1], 3, 31, 1, 16'h0001, 1);

    // empty columns first, in the middle and last
    r = new(3, 40, 0);
    r.add_column(8'hE0, 16'h0000, '{});
    r.add_column(8'h0A, 16'h0003, '{16'h0011, 16'h0012});
    r.add_column(8'hE1, 16'h0000, '{});
    r.add_column(8'h0B, 16'h0010, '{16'h0013});
    r.add_column(8'h0C, 16'h0100, '{16'h0014});
    r.add_column(8'h0D, 16'h0200, '{16'h0015});
    r.add_column(8'hE2, 16'h0000, '{});
    r.finish();
    n = run_record(l, r.beats);
    expect_word("empty columns writes", n, 1);
    expect_fold("empty columns", l.writes[0], 3, 40, 4, 16'h001E, 5);
    expect_word("empty columns index 1", 32'(l.writes[0].fold.column[1]), 32'h0B);
    expect_word("empty columns index 3", 32'(l.writes[0].fold.column[3]), 32'h0D);

    // empty records write one empty fold
    r = new(1, 50, 1);
    r.add_column(8'h01, 16'h0000, '{});
    r.add_column(8'h02, 16'h0000, '{});
    r.finish();
    n = run_record(l, r.beats);
    expect_word("all empty writes", n, 1);
    expect_fold("all empty", l.writes[0], 1, 50, 0, 16'h0000, 0);
    r = new(2, 60, 1);
    r.finish();
    n = run_record(l, r.beats);
    expect_word("header only writes", n, 1);
    expect_fold("header only", l.writes[0], 2, 60, 0, 16'h0000, 0);

    // a record ending on a full fold writes no empty fold
    r = new(0, 70, 0);
    r.add_column(8'h01, 16'hFFFF, weights_of(16, 16'h0300));
    r.finish();
    n = run_record(l, r.beats);
    expect_word("full at end writes", n, 1);
    expect_fold("full at end", l.writes[0], 0, 70, 1, 16'h8000, 16);

    // a header inside a record drops the open fold only
    r = new(0, 80, 0);
    r.add_column(8'h01, 16'hFFFF, weights_of(16, 16'h0400));
    r.add_column(8'h02, 16'h000F, weights_of(4, 16'h0500));
    n = run_record(l, r.beats);
    expect_word("interrupted writes so far", n, 1);
    r = new(1, 90, 0);
    r.add_column(8'h03, 16'h0001, '{16'h0600});
    r.finish();
    n = run_record(l, r.beats);
    expect_word("after interruption writes", n, 1);
    expect_fold("after interruption", l.writes[0], 1, 90, 1, 16'h0001, 1);

    // fold numbers wrap
    r = new(2, 255, 0);
    r.add_column(8'h01, 16'hFFFF, weights_of(16, 16'h0700));
    r.add_column(8'h02, 16'h0001, '{16'h0800});
    r.finish();
    n = run_record(l, r.beats);
    expect_word("wrap writes", n, 2);
    expect_word("wrap second number", l.writes[1].number, 0);

    // beats outside a record are dropped
    l.reset();
    l.beat(0, 0, 64'h0000_0001_0000_0001);
    l.beat(0, 1, 64'h1234_5678_9ABC_DEF0);
    expect_word("stray beats", l.writes.size(), 0);
  endtask

  // ROUNDING TOWARD ZERO
  function automatic weight_list_t same_weights(bit [15:0] value, int n);
    weight_list_t w;
    for (int i = 0; i < n; i++)
      w.push_back(value);
    return w;
  endfunction

  task automatic toward_zero_cases();
    weight_list_t weights, elements;

    // the cases above that round up, overflow or flush
    expect_word("toward zero, tie kept even", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF},
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h34FF}, 1'b1), 32'h413E_80C0);
    expect_word("toward zero, tie kept odd", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF},
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h357F}, 1'b1), 32'h413E_80C1);
    expect_word("toward zero, tie of the mode change", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3F81},
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3C03}, 1'b1), 32'h413E_A1C1);
    expect_word("nearest even, tie of the mode change", one_segment(1, '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3F81},
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3C03}), 32'h413E_A1C2);
    expect_word("toward zero, no carry", one_segment(1,
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF},
      '{16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h3D80, 16'h3900, 16'h3500}, 1'b1), 32'h417F_FFFF);
    expect_word("toward zero, no carry out of the flush range", one_segment(1,
      '{16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F},
      '{16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1F7F, 16'h1D00, 16'h1880, 16'h1480}, 1'b1), 32'h0000_0000);
    expect_word("toward zero, overflow", one_segment(1, '{16'h4000}, '{16'h7F00}, 1'b1), 32'h7F7F_FFFF);
    expect_word("toward zero, negative overflow", one_segment(1, '{16'h7F7F}, '{16'hFF7F}, 1'b1), 32'hFF7F_FFFF);
    expect_word("toward zero, largest exponent", one_segment(1, '{16'h3F80}, '{16'h7F00}, 1'b1), 32'h7F00_0000);

    // negative powers of two, whose leading-zero count the first stage corrects
    expect_word("toward zero, minus one", one_segment(1, '{16'h3F80}, '{16'hBF80}, 1'b1), 32'hBF80_0000);
    expect_word("toward zero, minus the smallest normal", one_segment(1, '{16'h2000}, '{16'hA000}, 1'b1), 32'h8080_0000);
    expect_word("toward zero, minus two from two lanes", one_segment(1, '{16'h3F80, 16'h3F80},
      '{16'hBFC0, 16'hBF00}, 1'b1), 32'hC000_0000);

    // specials, zero and INT8 are the same in both modes
    expect_word("toward zero, inf", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h7F80, 16'h3F80}, 1'b1), 32'h7F80_0000);
    expect_word("toward zero, minus inf", one_segment(1, '{16'hBF80, 16'h3F80}, '{16'h7F80, 16'h3F80}, 1'b1), 32'hFF80_0000);
    expect_word("toward zero, nan", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h7FC1, 16'h3F80}, 1'b1), 32'h7FC0_0000);
    expect_word("toward zero, zero sum", one_segment(1, '{16'h3F80, 16'h3F80}, '{16'h3FC0, 16'hBFC0}, 1'b1), 32'h0000_0000);
    expect_word("toward zero, int8", one_segment(0, '{16'h1103, 16'h22FE, 16'h337F}, '{16'hAA0A, 16'h55FB, 16'hFF80}, 1'b1),
      32'hFFFF_C0A8);

    // Sums of 26 and 27 bits from 13 lanes, six against weights with a
    // significand of 255 and seven against 128

    // tie, kept odd
    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
    elements = '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F46,
                 16'h3F00, 16'h3ABE, 16'h36B0, 16'h0000, 16'h0000, 16'h0000};
    expect_word("tie, kept odd, nearest even", one_segment(1, weights, elements), 32'h4152_E6B6);
    expect_word("tie, kept odd, toward zero", one_segment(1, weights, elements, 1'b1), 32'h4152_E6B5);

    // just below a tie
    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
    elements = '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F,
                 16'h3F6A, 16'h3F00, 16'h3A19, 16'h3650, 16'h0000, 16'h0000};
    expect_word("just below a tie, nearest even", one_segment(1, weights, elements), 32'h4165_1327);
    expect_word("just below a tie, toward zero", one_segment(1, weights, elements, 1'b1), 32'h4165_1327);

    // just above a tie, negative
    weights = {same_weights(16'hBFFF, 6), same_weights(16'hBF80, 7)};
    elements = '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h0000, 16'h0000, 16'h3F55,
                 16'h3B3F, 16'h376C, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    expect_word("just above a tie, nearest even", one_segment(1, weights, elements), 32'hC10C_5C7F);
    expect_word("just above a tie, toward zero", one_segment(1, weights, elements, 1'b1), 32'hC10C_5C7E);

    // all ones, carry
    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
    elements = '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F,
                 16'h3F7F, 16'h3F7F, 16'h3F1A, 16'h3F00, 16'h3B73, 16'h3778};
    expect_word("all ones, carry, nearest even", one_segment(1, weights, elements), 32'h4180_0000);
    expect_word("all ones, carry, toward zero", one_segment(1, weights, elements, 1'b1), 32'h417F_FFFF);

    // three bits, above
    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
    elements = '{16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF,
                 16'h3EFF, 16'h3EFF, 16'h3EB3, 16'h3E80, 16'h38CD, 16'h3400};
    expect_word("three bits, above, nearest even", one_segment(1, weights, elements), 32'h4100_C0C7);
    expect_word("three bits, above, toward zero", one_segment(1, weights, elements, 1'b1), 32'h4100_C0C6);

    // largest finite
    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
    elements = '{16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F,
                 16'h7D7F, 16'h7D7F, 16'h7D1A, 16'h7D00, 16'h7973, 16'h7574};
    expect_word("largest finite, nearest even", one_segment(1, weights, elements), 32'h7F7F_FFFF);
    expect_word("largest finite, toward zero", one_segment(1, weights, elements, 1'b1), 32'h7F7F_FFFF);

    // carry overflow, negative
    weights = {same_weights(16'hBFFF, 6), same_weights(16'hBF80, 7)};
    elements = '{16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F,
                 16'h7D7F, 16'h7D7F, 16'h7D1A, 16'h7D00, 16'h7973, 16'h7578};
    expect_word("carry overflow, nearest even", one_segment(1, weights, elements), 32'hFF80_0000);
    expect_word("carry overflow, toward zero", one_segment(1, weights, elements, 1'b1), 32'hFF7F_FFFF);

    // overflow
    weights = {same_weights(16'h3FFF, 6), same_weights(16'h3F80, 7)};
    elements = '{16'h7DFF, 16'h7DFF, 16'h7DFF, 16'h7DFF, 16'h0000, 16'h0000, 16'h7DFD,
                 16'h7988, 16'h7538, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    expect_word("overflow, nearest even", one_segment(1, weights, elements), 32'h7F80_0000);
    expect_word("overflow, toward zero", one_segment(1, weights, elements, 1'b1), 32'h7F7F_FFFF);

    // rounds up to smallest normal, negative
    weights = {same_weights(16'h80FF, 6), same_weights(16'h8080, 7)};
    elements = '{16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F,
                 16'h3D7F, 16'h3D7F, 16'h3D1A, 16'h3D00, 16'h3973, 16'h3578};
    expect_word("rounds up to smallest normal, nearest even", one_segment(1, weights, elements), 32'h8080_0000);
    expect_word("rounds up to smallest normal, toward zero", one_segment(1, weights, elements, 1'b1), 32'h8000_0000);

    // flushes
    weights = {same_weights(16'h00FF, 6), same_weights(16'h0080, 7)};
    elements = '{16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F,
                 16'h3D7F, 16'h3D7F, 16'h3D1A, 16'h3D00, 16'h3973, 16'h3574};
    expect_word("flushes, nearest even", one_segment(1, weights, elements), 32'h0000_0000);
    expect_word("flushes, toward zero", one_segment(1, weights, elements, 1'b1), 32'h0000_0000);
  endtask

  // SATURATION
  // Six lanes on rows 0 to 5, in four segments that end at the lanes given
  function automatic fold_t six_lane_fold(bit [15:0] weights[6], int ends[4]);
    fold_t f;
    f = '0;
    f.format = 1'b1;
    for (int i = 0; i < 6; i++) begin
      f.weight[i] = weights[i];
      f.row[i] = 4'(i);
    end
    foreach (ends[k])
      f.seg_end[ends[k]] = 1'b1;
    f.count = 3'd4;
    return f;
  endfunction

  function automatic bit [255:0] six_rows(bit [15:0] rows[6]);
    bit [255:0] data;
    data = '0;
    foreach (rows[i])
      data = put(data, i, rows[i]);
    return data;
  endfunction

  task automatic expect_slots(string name, fold_t f, bit [255:0] data, bit toward_zero, bit [31:0] wanted[4]);
    tile_result_t r;
    r = apply_fold(f, data, toward_zero);
    for (int k = 0; k < 4; k++)
      expect_word($sformatf("%s, %s, slot %0d", name, toward_zero ? "toward zero" : "nearest even", k), r.slot[k][31:0],
                  wanted[k]);
  endtask

  // The folds and columns of the formats run's saturation cases, with
  // results worked from the specification by hand.
  task automatic saturation_cases();
    fold_t lift_fold, lift_negated, high_fold, high_negated;
    bit [255:0] data;

    expect_word("0xFF00 by 0x4000, nearest even", one_segment(1, '{16'h4000}, '{16'hFF00}), 32'hFF80_0000);
    expect_word("0xFF00 by 0x4000, toward zero", one_segment(1, '{16'h4000}, '{16'hFF00}, 1'b1), 32'hFF7F_FFFF);
    expect_word("0xFF00 by 0xC000, nearest even", one_segment(1, '{16'hC000}, '{16'hFF00}), 32'h7F80_0000);
    expect_word("0xFF00 by 0xC000, toward zero", one_segment(1, '{16'hC000}, '{16'hFF00}, 1'b1), 32'h7F7F_FFFF);

    lift_fold = six_lane_fold('{16'h4000, 16'h4000, 16'h4000, 16'h3F80, 16'h4000, 16'h4000}, '{0, 1, 3, 5});
    lift_negated = six_lane_fold('{16'hC000, 16'hC000, 16'hC000, 16'hBF80, 16'hC000, 16'hC000}, '{0, 1, 3, 5});
    data = six_rows('{16'hFF00, 16'h7F00, 16'h7F00, 16'h7F80, 16'h7F00, 16'hFF00});
    expect_slots("overflow by the lift, inf beside an overflow, zero sum", lift_fold, data, 1'b0,
                 '{32'hFF80_0000, 32'h7F80_0000, 32'h7F80_0000, 32'h0000_0000});
    expect_slots("overflow by the lift, inf beside an overflow, zero sum", lift_fold, data, 1'b1,
                 '{32'hFF7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000, 32'h0000_0000});
    expect_slots("the same negated", lift_negated, data, 1'b0,
                 '{32'h7F80_0000, 32'hFF80_0000, 32'hFF80_0000, 32'h0000_0000});
    expect_slots("the same negated", lift_negated, data, 1'b1,
                 '{32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'hFF80_0000, 32'h0000_0000});
    data = six_rows('{16'h7F00, 16'hFF00, 16'h7F00, 16'h7FC1, 16'h7F00, 16'h7F00});
    expect_slots("NaN beside an overflow", lift_fold, data, 1'b1,
                 '{32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7FC0_0000, 32'h7F7F_FFFF});

    high_fold = six_lane_fold('{16'h7F00, 16'h7F00, 16'h7F00, 16'h3F80, 16'h7F00, 16'h3F80}, '{1, 3, 4, 5});
    high_negated = six_lane_fold('{16'hFF00, 16'hFF00, 16'hFF00, 16'hBF80, 16'hFF00, 16'hBF80}, '{1, 3, 4, 5});
    data = six_rows('{16'h7F00, 16'hFF00, 16'h7F00, 16'h7F80, 16'h7F00, 16'h3F80});
    expect_slots("zero sum at Emax 508, inf beside an overflow", high_fold, data, 1'b0,
                 '{32'h0000_0000, 32'h7F80_0000, 32'h7F80_0000, 32'h0000_0000});
    expect_slots("zero sum at Emax 508, inf beside an overflow", high_fold, data, 1'b1,
                 '{32'h0000_0000, 32'h7F80_0000, 32'h7F7F_FFFF, 32'h0000_0000});
    expect_slots("the same negated", high_negated, data, 1'b0,
                 '{32'h0000_0000, 32'hFF80_0000, 32'hFF80_0000, 32'h0000_0000});
    expect_slots("the same negated", high_negated, data, 1'b1,
                 '{32'h0000_0000, 32'hFF80_0000, 32'hFF7F_FFFF, 32'h0000_0000});
  endtask

  initial begin
    arithmetic();
    toward_zero_cases();
    saturation_cases();
    loader_cases();
    $display("model self-test: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
