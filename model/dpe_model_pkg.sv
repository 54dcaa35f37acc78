`timescale 1ns/1ps

package dpe_model_pkg;

  localparam int LANES = 16;
  localparam int TILES = 4;
  localparam int FOLDS = 256;

  // FOLD AND RESULT TYPES
  typedef struct packed {
    bit              format;   // 1 BF16
    bit [2:0]        count;
    bit [3:0][7:0]   column;
    bit [15:0]       seg_end;
    bit [15:0][3:0]  row;
    bit [15:0][15:0] weight;
  } fold_t;

  typedef struct packed {
    bit [3:0]       mask;
    bit [3:0][39:0] slot;
  } tile_result_t;

  typedef struct packed {
    bit        sign;
    bit [15:0] magnitude;
    bit [8:0]  exponent;
    bit        live;
    bit        inf;
    bit        nan;
  } product_t;

  typedef struct packed {
    bit [3:0][27:0] value;
    bit [3:0][1:0]  special;
    bit [8:0]       exponent;
    bit [3:0]       mask;
  } tile_sums_t;

  // PRODUCTS
  function automatic bit [7:0] int8_magnitude(bit [15:0] operand);
    bit [7:0] low;
    low = operand[7:0];
    return low[7] ? 8'(-low) : low;
  endfunction

  function automatic product_t multiply(bit format, bit [15:0] x, bit [15:0] w);
    product_t p;
    bit x_zero, w_zero, x_inf, w_inf, x_nan, w_nan;
    bit [7:0] x_sig, w_sig;

    p = '0;
    if (!format) begin
      p.sign = x[7] ^ w[7];
      p.magnitude = 16'(int8_magnitude(x)) * 16'(int8_magnitude(w));
      return p;
    end

    x_zero = x[14:7] == 8'd0;
    w_zero = w[14:7] == 8'd0;
    x_inf = x[14:7] == 8'hFF && x[6:0] == 7'd0;
    w_inf = w[14:7] == 8'hFF && w[6:0] == 7'd0;
    x_nan = x[14:7] == 8'hFF && x[6:0] != 7'd0;
    w_nan = w[14:7] == 8'hFF && w[6:0] != 7'd0;
    x_sig = x_zero ? 8'd0 : {1'b1, x[6:0]};
    w_sig = w_zero ? 8'd0 : {1'b1, w[6:0]};

    p.sign = x[15] ^ w[15];
    p.magnitude = 16'(x_sig) * 16'(w_sig);
    p.exponent = 9'(x[14:7]) + 9'(w[14:7]);
    p.nan = x_nan || w_nan || (x_inf && w_zero) || (w_inf && x_zero);
    p.inf = (x_inf || w_inf) && !p.nan;
    p.live = !x_zero && !w_zero && x[14:7] != 8'hFF && w[14:7] != 8'hFF;
    return p;
  endfunction

  // ADDER TREE
  function automatic tile_sums_t tree(fold_t fold, bit [255:0] data);
    tile_sums_t result;
    product_t product [LANES];
    int segment [LANES];
    bit in_segment [LANES];
    int ends;
    int k;
    bit [8:0] emax;
    bit [3:0] inf_pos, inf_neg, nan;

    result = '0;
    ends = $countones(fold.seg_end);
    k = 0;
    for (int i = 0; i < LANES; i++) begin
      segment[i] = k;
      in_segment[i] = k < ends && k < 4;
      if (fold.seg_end[i])
        k++;
      product[i] = multiply(fold.format, data[16*fold.row[i] +: 16], fold.weight[i]);
    end

    emax = 9'd0;
    if (fold.format)
      for (int i = 0; i < LANES; i++)
        if (in_segment[i] && product[i].live && product[i].exponent > emax)
          emax = product[i].exponent;

    inf_pos = '0;
    inf_neg = '0;
    nan = '0;
    for (int i = 0; i < LANES; i++) begin
      bit [27:0] term;
      int s;
      if (!in_segment[i])
        continue;
      s = segment[i];
      if (fold.format) begin
        int shift;
        bit [22:0] aligned;
        shift = int'(emax) - int'(product[i].exponent);
        aligned = '0;
        if (product[i].live && shift < 23)
          aligned = {product[i].magnitude, 7'd0} >> shift;
        term = 28'(aligned);
        if (product[i].nan)
          nan[s] = 1'b1;
        if (product[i].inf && product[i].sign)
          inf_neg[s] = 1'b1;
        if (product[i].inf && !product[i].sign)
          inf_pos[s] = 1'b1;
      end else begin
        term = 28'(product[i].magnitude);
      end
      if (product[i].sign)
        term = -term;
      result.value[s] = result.value[s] + term;
    end

    for (int s = 0; s < 4; s++) begin
      result.mask[s] = s < int'(fold.count);
      if (nan[s] || (inf_pos[s] && inf_neg[s]))
        result.special[s] = 2'b11;
      else if (inf_neg[s])
        result.special[s] = 2'b10;
      else if (inf_pos[s])
        result.special[s] = 2'b01;
    end
    result.exponent = emax;
    return result;
  endfunction

  // FP32 NORMALIZATION
  // Toward zero keeps the 24 bits below the leading one as they are, and a sum
  // beyond the largest normal number gives the largest finite number.
  function automatic bit [31:0] normalize(bit format, bit [27:0] sum, bit [8:0] emax, bit [1:0] special,
                                          bit toward_zero = 1'b0);
    bit sign;
    bit [27:0] magnitude;
    bit [24:0] significand;
    int lead;
    int biased;

    if (!format)
      return {{4{sum[27]}}, sum};
    case (special)
      2'b01: return 32'h7F80_0000;
      2'b10: return 32'hFF80_0000;
      2'b11: return 32'h7FC0_0000;
      default: ;
    endcase
    if (sum == 28'd0)
      return 32'd0;

    sign = sum[27];
    magnitude = sign ? -sum : sum;
    lead = 0;
    for (int i = 0; i < 28; i++)
      if (magnitude[i])
        lead = i;
    biased = lead + int'(emax) - 148;

    if (lead <= 23) begin
      significand = 25'(magnitude << (23 - lead));
    end else begin
      int shift;
      bit [27:0] rest, half;
      shift = lead - 23;
      significand = 25'(magnitude >> shift);
      rest = magnitude & ((28'd1 << shift) - 28'd1);
      half = 28'd1 << (shift - 1);
      if (!toward_zero && (rest > half || (rest == half && significand[0])))
        significand = significand + 25'd1;
      if (significand[24]) begin
        significand = significand >> 1;
        biased++;
      end
    end

    if (biased <= 0)
      return {sign, 31'd0};
    if (biased >= 255 && toward_zero)
      return {sign, 8'hFE, 23'h7F_FFFF};
    if (biased >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, 8'(biased), significand[22:0]};
  endfunction

  // ONE TILE, ONE COLUMN
  function automatic tile_result_t apply_fold(fold_t fold, bit [255:0] data, bit toward_zero = 1'b0);
    tile_result_t result;
    tile_sums_t sums;

    result = '0;
    sums = tree(fold, data);
    for (int s = 0; s < 4; s++)
      if (sums.mask[s]) begin
        result.mask[s] = 1'b1;
        result.slot[s] = {fold.column[s], normalize(fold.format, sums.value[s], sums.exponent, sums.special[s], toward_zero)};
      end
    return result;
  endfunction

  // WEIGHT RECORD DECODER
  typedef struct {
    int    tile;
    int    number;
    fold_t fold;
  } fold_write_t;

  class dpe_loader;
    fold_write_t writes[$];   // folds closed since the last pop, in write order

    bit       in_record;
    int       tile;
    int       number;
    bit       format;
    int       written;
    fold_t    open;
    int       lanes;
    bit [7:0] index;
    int       rows[$];

    function new();
      reset();
    endfunction

    function void reset();
      in_record = 0;
      rows.delete();
      writes.delete();
    endfunction

    function void start_fold();
      open = '0;
      open.format = format;
      lanes = 0;
    endfunction

    function void close_fold();
      fold_write_t w;
      w.tile = tile;
      w.number = number;
      w.fold = open;
      writes.push_back(w);
      written++;
      number = (number + 1) % FOLDS;
      start_fold();
    endfunction

    function void end_record();
      if (lanes > 0 || written == 0)
        close_fold();
      in_record = 0;
    endfunction

    function void place(bit [15:0] weight);
      int row;
      row = rows.pop_front();
      open.weight[lanes] = weight;
      open.row[lanes] = 4'(row);
      lanes++;
      if (rows.size() == 0 || lanes == LANES) begin
        open.seg_end[lanes-1] = 1'b1;
        open.column[open.count] = index;
        open.count = open.count + 3'd1;
      end
      if (rows.size() > 0 && lanes == LANES)
        close_fold();
    endfunction

    function void beat(bit first, bit last, bit [63:0] data);
      if (first) begin
        // A header inside a record drops the open fold only.
        in_record = 1;
        tile = int'(data[1:0]);
        number = int'(data[15:8]);
        format = data[16];
        written = 0;
        rows.delete();
        start_fold();
        if (last)
          end_record();
        return;
      end
      if (!in_record)
        return;

      if (rows.size() == 0) begin
        bit [15:0] bitmap;
        index = data[7:0];
        bitmap = data[31:16];
        for (int r = 0; r < 16; r++)
          if (bitmap[r])
            rows.push_back(r);
        if (rows.size() > 0 && (open.count == 3'd4 || lanes == LANES))
          close_fold();
      end else begin
        for (int j = 0; j < 4 && rows.size() > 0; j++)
          place(data[16*j +: 16]);
      end

      if (last)
        end_record();
    endfunction
  endclass

  // RECORD BUILDER
  typedef struct {
    bit        first;
    bit        last;
    bit [63:0] data;
  } load_beat_t;

  class dpe_record;
    load_beat_t beats[$];

    function new(int tile, int first_fold, bit format);
      load_beat_t b;
      b.first = 1;
      b.last = 0;
      b.data = '0;
      b.data[1:0] = 2'(tile);
      b.data[15:8] = 8'(first_fold);
      b.data[16] = format;
      beats.push_back(b);
    endfunction

    // weights holds one weight per set bitmap bit, in ascending row order
    function void add_column(bit [7:0] index, bit [15:0] bitmap, bit [15:0] weights[$]);
      load_beat_t b;
      int n;
      b.first = 0;
      b.last = 0;
      b.data = '0;
      b.data[7:0] = index;
      b.data[31:16] = bitmap;
      beats.push_back(b);
      n = $countones(bitmap);
      if (weights.size() != n)
        $display("ERROR record column %0d has %0d weights for %0d rows", index, weights.size(), n);
      for (int i = 0; i < n; i += 4) begin
        b.data = '0;
        for (int j = 0; j < 4 && i + j < n; j++)
          b.data[16*j +: 16] = weights[i+j];
        beats.push_back(b);
      end
    endfunction

    function void finish();
      beats[beats.size()-1].last = 1;
    endfunction
  endclass

  // ONE ACCEPTED COLUMN
  // For each tile, every version of the fold that the column may meet, with the
  // range of write counts under which the tile shows that version.
  class dpe_expect;
    longint       accept_edge;
    int           number;
    bit [7:0]     fold;
    int           bubbles;    // stream_ready low cycles since the previous column
    bit           settled;    // load_busy low in the cycle before the accept edge
    bit           vanish;     // a core reset may drop the column
    int           produced [TILES];
    tile_result_t result [TILES][$];
    tile_result_t result_toward_zero [TILES][$];
    int           first [TILES][$];
    int           last [TILES][$];
  endclass

  // RESIDENT WEIGHTS WITH PENDING WRITES
  // Every fold keeps the versions that a column may still meet. Version j of a
  // fold becomes visible when the tile has done write number written[j].
  typedef struct {
    int    written;
    fold_t fold;
  } fold_version_t;

  class dpe_weights;
    fold_version_t versions [TILES][FOLDS][$];
    int produced [TILES];

    function new();
      reset();
    endfunction

    function void reset();
      fold_version_t v;
      v.written = 0;
      v.fold = '0;
      for (int t = 0; t < TILES; t++) begin
        produced[t] = 0;
        for (int f = 0; f < FOLDS; f++) begin
          versions[t][f].delete();
          versions[t][f].push_back(v);
        end
      end
    endfunction

    function void add(fold_write_t w);
      fold_version_t v;
      produced[w.tile]++;
      v.written = produced[w.tile];
      v.fold = w.fold;
      versions[w.tile][w.number].push_back(v);
    endfunction

    function dpe_expect expect_column(bit [7:0] fold, bit [255:0] data);
      dpe_expect e;
      int n;
      e = new();
      e.fold = fold;
      for (int t = 0; t < TILES; t++) begin
        e.produced[t] = produced[t];
        n = versions[t][fold].size();
        for (int j = 0; j < n; j++) begin
          e.result[t].push_back(apply_fold(versions[t][fold][j].fold, data));
          e.result_toward_zero[t].push_back(apply_fold(versions[t][fold][j].fold, data, 1'b1));
          e.first[t].push_back(versions[t][fold][j].written);
          e.last[t].push_back(j + 1 < n ? versions[t][fold][j+1].written - 1 : produced[t]);
        end
      end
      return e;
    endfunction

    // drop versions that every later column is known to pass
    function void retire(int tile, int fold, int done);
      while (versions[tile][fold].size() > 1 && versions[tile][fold][1].written <= done)
        void'(versions[tile][fold].pop_front());
    endfunction
  endclass

endpackage
