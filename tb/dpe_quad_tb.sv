`timescale 1ns/1ps

module dpe_quad_tb;
  import dpe_model_pkg::*;

  localparam int  LATENCY = 14;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  CLEAR_SLACK = 64;
  localparam int  READY_FALL = 3;          // clk edges from rst_n low to stream_ready and load_ready low
  localparam int  RESET_REACH = 4;         // clk edges from rst_n low to the reset at every node
  localparam int  RESET_LEAST = 2;         // cycles that either reset must be held low
  localparam int  READY_EDGE = 262;        // stream_ready and load_ready high, counted from the release
  localparam int  BUSY_LIMIT = 64;         // cycles from the last beat of the last record to load_busy low
  localparam int  STALL_LIMIT = 200;
  localparam int  WAIT_LIMIT = 4000;
  localparam int  RING_LATENCY = 6;        // ring cycles from ring_in to ring_out
  localparam int  RING_FIRST_EDGE = 4;     // first ring_clk edge after ring_rst_n rises that takes a beat
  localparam int  RING_RESET_CYCLES = 8;
  localparam real RING_PERIOD = 10.0;
  localparam longint RING_PERIOD_PS = 10000;
  localparam real RING_START = 3.3;        // time of the first ring_clk edge
  localparam longint SYNC_WINDOW_PS = 50;  // a reset edge this close to a clock edge may be sampled either side
  localparam real WATCHDOG_NS = 150000.0;

  // CLOCKS
  real    period_ns = 0.938;
  longint period_ps = 938;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;


  // DESIGN
  logic         rst_n = 1'b0;
  logic [255:0] stream_data = '0;
  logic [7:0]   stream_fold = '0;
  logic         stream_valid = 1'b0;
  wire          stream_ready;
  logic [63:0]  load_data = '0;
  logic         load_first = 1'b0;
  logic         load_last = 1'b0;
  logic         load_valid = 1'b0;
  wire          load_ready;
  wire          load_busy;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          result_valid;
  wire  [15:0]  result_mask;
  wire  [639:0] result_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  dpe_quad dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .stream_data    (stream_data),
    .stream_fold    (stream_fold),
    .stream_valid   (stream_valid),
    .stream_ready   (stream_ready),
    .load_data      (load_data),
    .load_first     (load_first),
    .load_last      (load_last),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_busy      (load_busy),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .result_valid   (result_valid),
    .result_mask    (result_mask),
    .result_data    (result_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // MESSAGES AND RANDOM NUMBERS
  string           test_name = "workload";
  bit              trace = 1'b0;
  int              seed = 1;
  int              errors = 0;
  longint unsigned prng = 64'h2545_F491_4F6C_DD1D;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32];
  endfunction

  function automatic int below(int n);
    return int'(random32() % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // CORE-SIDE DRIVERS
  typedef struct packed {
    bit         valid;
    bit [7:0]   fold;
    bit [255:0] data;
  } column_t;

  typedef struct packed {
    bit        valid;
    bit        first;
    bit        last;
    bit [63:0] data;
  } beat_t;

  typedef bit [15:0] weight_list_t[$];

  column_t stream_queue[$];
  beat_t   load_queue[$];
  column_t stream_now = '0;
  beat_t   load_now = '0;
  bit      stream_free = 1'b1;
  bit      load_free = 1'b1;
  bit      rst_n_next = 1'b0;
  bit      reset_async = 1'b0;       // a task drives rst_n at times of its own
  longint  rst_n_fall_ps = 0;
  bit      idle_noise = 1'b0;
  int      withdraw_percent = 0;     // a column or beat not taken is now and then withdrawn for a cycle
  event    sampled;
  longint  cycle = 0;
  longint  last_edge_ps = 0;
  longint  first_edge_ps = 0;
  event    clk_rose;

  // The simulator (5.046) gives zero for $realtime times a constant, so the
  // time is copied before it is scaled.
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  function automatic real ns(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  // Each clock is made by the process that drives and samples its ports, so
  // edge, drive and sample keep their order whatever the scheduler does.
  // The period is kept in whole picoseconds, the bench's precision, and an
  // odd period gets a low phase one picosecond longer than its high phase,
  // so that the clock runs at exactly the period asked for. Events tied to
  // an edge are placed from that edge's recorded time.
  initial begin
    longint high_ps, low_ps, quarter_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    quarter_ps = longint'(real'(period_ps) / 4.0 + 0.001);
    #(ns(low_ps));
    forever begin
      clk = 1'b1;
      cycle++;
      last_edge_ps = now_ps();
      if (cycle == 1)
        first_edge_ps = last_edge_ps;
      -> clk_rose;
      #(ns(quarter_ps));
      drive();
      #(ns(high_ps - quarter_ps));
      clk = 1'b0;
      #(ns(quarter_ps));
      sample();
      #(ns(low_ps - quarter_ps));
    end
  end

  task automatic wait_clk_edge(longint n);
    while (cycle < n)
      @(clk_rose);
  endtask

  // time from t to the first clk edge after it
  function automatic longint clk_lead_ps(longint t);
    longint next;
    next = last_edge_ps + period_ps;
    while (next <= t)
      next += period_ps;
    return next - t;
  endfunction

  function automatic column_t idle_column();
    column_t c;
    c = '0;
    if (idle_noise) begin
      c.fold = 8'(random32());
      for (int i = 0; i < 8; i++)
        c.data[32*i +: 32] = random32();
    end
    return c;
  endfunction

  function automatic beat_t idle_beat();
    beat_t b;
    b = '0;
    if (idle_noise) begin
      b.first = random32() % 2 == 0;
      b.last = random32() % 2 == 0;
      b.data[63:32] = random32();
      b.data[31:0] = random32();
    end
    return b;
  endfunction

  task automatic drive();
    if (!reset_async) begin
      if (rst_n === 1'b1 && !rst_n_next)
        rst_n_fall_ps = now_ps();
      rst_n = rst_n_next;
    end
    if (stream_free) begin
      if (stream_queue.size() > 0) begin
        stream_now = stream_queue.pop_front();
        if (trace && stream_now.valid)
          $display("TRACE %0d drive column %h", cycle, stream_now.data[31:0]);
      end else
        stream_now = idle_column();
      stream_free = 1'b0;
    end
    stream_valid = stream_now.valid;
    stream_fold = stream_now.fold;
    stream_data = stream_now.data;

    if (load_free) begin
      if (load_queue.size() > 0) begin
        load_now = load_queue.pop_front();
        if (trace)
          $display("TRACE %0d drive first %b last %b valid %b data %h", cycle, load_now.first, load_now.last, load_now.valid, load_now.data);
      end
      else
        load_now = idle_beat();
      load_free = 1'b0;
    end
    load_valid = load_now.valid;
    load_first = load_now.first;
    load_last = load_now.last;
    load_data = load_now.data;
  endtask

  // CORE-SIDE MONITOR STATE
  typedef enum {CORE_RESET, CORE_CLEAR, CORE_RUN} core_state_t;

  dpe_loader   loader = new();
  dpe_weights  weights = new();
  dpe_expect   expected[$];
  int          done_low [TILES];
  int          done_high [TILES];

  core_state_t core_state = CORE_RESET;
  longint      reset_fall = 0;
  longint      reset_rise = 0;
  int          release_shift = 0;        // edges between reset_rise and edge 0 of the release
  int          release_late = 0;         // the same, if the synchronizer takes the release one edge later
  longint      first_column_edge = -1;   // first accept edges after the last reset, counted from the release
  longint      first_beat_edge = -1;
  bit          judged = 1'b0;            // a reset has acted, outputs are checked
  bit          ready_now, load_ready_now, busy_now;
  bit          busy_before = 1'b0;
  int          ready_low_run = 0;        // stream_ready low cycles since the last accepted column
  int          bubbles = 0;              // write bubbles since the core reset
  int          load_stall = 0;
  longint      header_edge = -1;

  longint      columns_accepted = 0;
  longint      beats_sent = 0;
  longint      beats_accepted = 0;
  longint      results_seen = 0;
  longint      results_full = 0;         // results with sums from all four tiles
  bit          reset_cut = 1'b0;         // a column cut off by a core reset gave no result
  longint      last_beat_edge = 0;
  bit          busy_late = 1'b0;
  longint      last_accept_edge = 0;
  real         last_accept_ns = 0.0;
  longint      last_record_edge = 0;
  int          latency_low = 1 << 30;
  int          latency_high = -1;
  int          clear_seen = -1;
  int          resets_done = 0;

  function automatic int total_produced();
    int n;
    n = 0;
    for (int t = 0; t < TILES; t++)
      n += weights.produced[t];
    return n;
  endfunction

  function automatic int most_produced();
    int n;
    n = 0;
    for (int t = 0; t < TILES; t++)
      if (weights.produced[t] > n)
        n = weights.produced[t];
    return n;
  endfunction

  function automatic void reset_model();
    loader.reset();
    weights.reset();
    for (int t = 0; t < TILES; t++) begin
      done_low[t] = 0;
      done_high[t] = 0;
    end
    bubbles = 0;
    busy_late = 1'b0;
    ready_low_run = 0;
    header_edge = -1;
    busy_before = 1'b0;
    load_stall = 0;
  endfunction

  // ROUNDING MODE
  // CONTROL bit 1 of the quad node selects rounding toward zero. Edges count
  // from the first clk edge after the ring_clk edge at which the quad node
  // takes a CONTROL write's data beat. A column accepted up to edge
  // MODE_OLD_LAST reads the old mode, one from MODE_NEW_FIRST the new one, and
  // one between may read either. A core reset returns the mode to nearest
  // even for every column accepted after rst_n falls.
  localparam int     MODE_OLD_LAST = -9;
  localparam int     MODE_NEW_FIRST = -7;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef enum {WRITE_TAKEN, WRITE_DROPPED, WRITE_EITHER} write_outcome_t;

  typedef struct {
    longint edge_one;           // 0 for a core reset
    longint either_from;        // columns accepted from here may read this mode
    longint sure_from;          // and from here must
    bit     toward_zero;
    bit     seen;               // a column has shown this mode
  } mode_event_t;

  mode_event_t    mode_events[$];
  write_outcome_t control_outcomes[$];   // the quad node's next CONTROL writes, taken when none is listed
  longint         mode_last_seen [2];    // last column that showed each mode
  int             mode_changes = 0;
  int             mode_switch_low = 1 << 30;
  int             mode_switch_high = -(1 << 30);

  function automatic mode_event_t mode_event(longint edge_one, longint either_from, longint sure_from, bit toward_zero);
    mode_event_t m;
    m.edge_one = edge_one;
    m.either_from = either_from;
    m.sure_from = sure_from;
    m.toward_zero = toward_zero;
    m.seen = 1'b0;
    return m;
  endfunction

  // Modes that a column accepted at edge a may read (bit 0 nearest even, bit
  // 1 toward zero), and the latest event that governs it. Events that no
  // later column can reach are dropped, since results come in accept order.
  function automatic bit [1:0] modes_for(longint a, output int which);
    bit [1:0] modes;
    int last;
    last = 0;
    foreach (mode_events[i])
      if (mode_events[i].sure_from <= a)
        last = i;
    repeat (last)
      void'(mode_events.pop_front());
    modes = 2'b01 << mode_events[0].toward_zero;
    which = 0;
    for (int i = 1; i < mode_events.size(); i++)
      if (mode_events[i].either_from <= a) begin
        modes |= 2'b01 << mode_events[i].toward_zero;
        which = i;
      end
    return modes;
  endfunction

  // A column showed one mode in all the tiles that tell the modes apart. It
  // must not go back to the mode before once a column has shown the new one.
  function automatic void track_mode(dpe_expect e, int which, bit toward_zero);
    mode_event_t m;
    m = mode_events[which];
    if (toward_zero == m.toward_zero && !m.seen) begin
      mode_events[which].seen = 1'b1;
      if (m.edge_one > 0 && mode_last_seen[!toward_zero] >= m.edge_one - 32) begin
        int old_last, new_first;
        old_last = int'(mode_last_seen[!toward_zero] - m.edge_one + 1);
        new_first = int'(e.accept_edge - m.edge_one + 1);
        mode_changes++;
        if (new_first < mode_switch_low)
          mode_switch_low = new_first;
        if (new_first > mode_switch_high)
          mode_switch_high = new_first;
        $display("NOTE rounding mode %s from the column accepted at edge %0d, the one at edge %0d read the mode before",
                 mode_name(toward_zero), new_first, old_last);
      end
    end else if (toward_zero != m.toward_zero && m.seen) begin
      fail($sformatf("column %0d (edge %0d) read the rounding mode before the write after a column had read the new one",
                     e.number, e.accept_edge));
    end
    mode_last_seen[toward_zero] = e.accept_edge;
  endfunction

  function automatic string mode_name(bit toward_zero);
    if (toward_zero)
      return "toward zero";
    return "nearest even";
  endfunction

  function automatic void mode_reset_event();
    mode_events.push_back(mode_event(0, cycle + 1, cycle + 1, 1'b0));
  endfunction

  // CORE RESET AND CLEAR
  task automatic track_reset();
    if (rst_n === 1'b0 && core_state != CORE_RESET) begin
      core_state = CORE_RESET;
      reset_fall = cycle;
      mode_reset_event();
      foreach (expected[i])
        expected[i].vanish = 1'b1;
    end

    case (core_state)
      CORE_RESET: begin
        if (rst_n === 1'b1) begin
          core_state = CORE_CLEAR;
          reset_rise = cycle;
          if (cycle - reset_fall < RESET_LEAST)
            fail($sformatf("bench: rst_n held low for less than %0d cycles", RESET_LEAST));
          if (cycle - reset_fall >= RESET_REACH)
            reset_model();
          resets_done++;
          first_column_edge = -1;
          first_beat_edge = -1;
        end else if (cycle - reset_fall >= RESET_REACH) begin
          judged = 1'b1;
          expected.delete();
          reset_cut = 1'b0;
          if (stream_ready !== 1'b0 || load_ready !== 1'b0 || load_busy !== 1'b0)
            fail($sformatf("core reset: stream_ready %b load_ready %b load_busy %b, all must be low",
                           stream_ready, load_ready, load_busy));
        end else if (cycle - reset_fall >= READY_FALL) begin
          if (stream_ready !== 1'b0 || load_ready !== 1'b0)
            fail($sformatf("stream_ready %b and load_ready %b not low %0d edges after rst_n fell",
                           stream_ready, load_ready, cycle - reset_fall));
        end
      end
      CORE_CLEAR: begin
        // A reset shorter than RESET_REACH ends before it reaches the nodes,
        // and results of columns in flight may still leave until then.
        if (cycle - reset_fall == RESET_REACH) begin
          judged = 1'b1;
          expected.delete();
          reset_cut = 1'b0;
          reset_model();
        end
        if (load_busy !== 1'b0 && cycle - reset_fall >= RESET_REACH)
          fail("load_busy not low during the metadata clear");
        if (stream_ready !== 1'b0 || load_ready !== 1'b0) begin
          if (stream_ready !== 1'b1 || load_ready !== 1'b1)
            fail($sformatf("after reset stream_ready %b and load_ready %b did not rise together",
                           stream_ready, load_ready));
          if (cycle - reset_rise < CLEAR_CYCLES)
            fail($sformatf("ports ready %0d cycles after reset, before the %0d-cycle clear",
                           cycle - reset_rise, CLEAR_CYCLES));
          else if (cycle - reset_rise != READY_EDGE + release_shift && cycle - reset_rise != READY_EDGE + release_late)
            fail($sformatf("ports ready from edge %0d after the release of rst_n, not %0d",
                           cycle - reset_rise - release_shift, READY_EDGE));
          else
            release_shift = int'(cycle - reset_rise) - READY_EDGE;
          clear_seen = int'(cycle - reset_rise);
          core_state = CORE_RUN;
        end else if (cycle - reset_rise == CLEAR_CYCLES + CLEAR_SLACK) begin
          fail($sformatf("stream_ready still low %0d cycles after reset", cycle - reset_rise));
        end
      end
      default: ;
    endcase
  endtask

  // RESULT CHECK
  function automatic string show_tile(logic [163:0] r);
    return $sformatf("mask %b slots %h %h %h %h", r[163:160], r[159:120], r[119:80], r[79:40], r[39:0]);
  endfunction

  // Checks one tile's slots against the fold versions that the column may
  // meet, each in the rounding modes that it may read. Returns in shown the
  // modes whose results match, when the two modes differ for this tile.
  task automatic check_tile(dpe_expect e, int t, bit [1:0] modes, output bit [1:0] shown);
    logic [163:0] seen;
    int low, high, new_low, new_high, loose;
    bit differ;
    string text;

    seen = {result_mask[4*t +: 4], result_data[160*t +: 160]};
    low = done_low[t];
    high = done_high[t] + e.bubbles;
    if (high > e.produced[t])
      high = e.produced[t];
    if (e.settled)
      low = e.produced[t];

    new_low = 1 << 30;
    new_high = -1;
    loose = -1;
    shown = 2'b00;
    differ = 1'b0;
    for (int j = 0; j < e.result[t].size(); j++)
      for (int m = 0; m < 2; m++) begin
        tile_result_t want;
        want = m ? e.result_toward_zero[t][j] : e.result[t][j];
        if (e.result_toward_zero[t][j] != e.result[t][j])
          differ = 1'b1;
        if (seen === 164'(want)) begin
          int a, b;
          a = low > e.first[t][j] ? low : e.first[t][j];
          b = high < e.last[t][j] ? high : e.last[t][j];
          if (a <= b) begin
            shown[m] = 1'b1;
            if (!modes[m])
              continue;
            if (a < new_low)
              new_low = a;
            if (b > new_high)
              new_high = b;
          end else if (loose < 0) begin
            loose = j;
          end
        end
      end
    if (!differ)
      shown = 2'b00;

    if (new_high >= 0) begin
      done_low[t] = new_low;
      done_high[t] = new_high;
      weights.retire(t, int'(e.fold), new_low);
      return;
    end

    if (shown != 2'b00)
      text = $sformatf("it reads the %s rounding mode where only %s is allowed",
                       mode_name(shown[1]), mode_name(modes[1]));
    else if (loose >= 0)
      text = "it matches a fold version outside what the write bubbles and load_busy allow";
    else
      text = "it matches no version of the fold";
    text = $sformatf("column %0d (edge %0d, fold %0d) tile %0d: %s\n    seen     %s",
                     e.number, e.accept_edge, e.fold, t, text, show_tile(seen));
    for (int j = 0; j < e.result[t].size(); j++)
      for (int m = 0; m < 2; m++)
        if (modes[m])
          text = {text, $sformatf("\n    version after write %0d (visible for writes done %0d..%0d), %s: %s",
                                  e.first[t][j], e.first[t][j], e.last[t][j], mode_name(m[0]),
                                  show_tile(164'(m ? e.result_toward_zero[t][j] : e.result[t][j])))};
    text = {text, $sformatf("\n    writes done before %0d..%0d, bubbles since the previous column %0d, load_busy low before %0d",
                            done_low[t], done_high[t], e.bubbles, e.settled)};
    fail(text);
    if (loose >= 0) begin
      done_low[t] = e.first[t][loose];
      done_high[t] = e.last[t][loose];
    end
  endtask

  task automatic check_result_port();
    if (!judged)
      return;
    if (result_valid === 1'b1) begin
      dpe_expect e;
      int latency, which;
      bit [1:0] modes, shown, shown_all;
      if (expected.size() == 0) begin
        fail("result_valid high with no column in flight");
        return;
      end
      e = expected.pop_front();
      if (e.vanish && reset_cut)
        fail($sformatf("column %0d gave a result after an earlier column was cut off by the core reset", e.number));
      latency = int'(cycle - e.accept_edge);
      if (latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
      if (latency != LATENCY)
        fail($sformatf("column %0d: result %0d edges after the accept edge, not %0d", e.number, latency, LATENCY));
      results_seen++;
      if (result_mask[3:0] != 0 && result_mask[7:4] != 0 && result_mask[11:8] != 0 && result_mask[15:12] != 0)
        results_full++;
      modes = modes_for(e.accept_edge, which);
      shown_all = 2'b11;
      for (int t = 0; t < TILES; t++) begin
        check_tile(e, t, modes, shown);
        if (shown != 2'b00)
          shown_all &= shown;
      end
      if (shown_all == 2'b00)
        fail($sformatf("column %0d (edge %0d): the tiles read different rounding modes", e.number, e.accept_edge));
      else if (shown_all != 2'b11)
        track_mode(e, which, shown_all[1]);
    end else begin
      if (result_valid !== 1'b0)
        fail("result_valid unknown");
      else if (result_mask !== '0 || result_data !== '0)
        fail("result_mask or result_data not zero while result_valid is low");
      while (expected.size() > 0 && cycle >= expected[0].accept_edge + LATENCY + 2) begin
        if (!expected[0].vanish)
          fail($sformatf("column %0d accepted at edge %0d gave no result", expected[0].number, expected[0].accept_edge));
        else
          reset_cut = 1'b1;
        void'(expected.pop_front());
      end
    end
  endtask

  // LOAD PORT AND BUBBLE CHECKS
  task automatic check_loading();
    if (core_state != CORE_RUN)
      return;

    if (cycle == header_edge && !busy_now)
      fail("load_busy not high in the cycle after a header was accepted");
    if (!busy_now && loader.in_record)
      fail("load_busy low while a record is still open");

    if (!ready_now) begin
      ready_low_run++;
      bubbles++;
      if (bubbles > total_produced())
        fail($sformatf("stream_ready low (%0d cycles since reset) with only %0d folds ever finished",
                       bubbles, total_produced()));
    end

    if (busy_now && !loader.in_record && cycle > last_beat_edge + BUSY_LIMIT && !busy_late) begin
      busy_late = 1'b1;
      fail($sformatf("load_busy still high %0d cycles after the last beat", cycle - last_beat_edge));
    end
    if (!busy_now)
      busy_late = 1'b0;

    if (busy_before && !busy_now && bubbles < most_produced())
      fail($sformatf("load_busy fell after %0d write bubbles, but one tile has had %0d folds written",
                     bubbles, most_produced()));
    busy_before = busy_now;

    if (load_now.valid && !load_ready_now)
      load_stall++;
    else
      load_stall = 0;
    if (load_stall == STALL_LIMIT)
      fail($sformatf("load_ready low for %0d cycles with a beat waiting", STALL_LIMIT));
  endtask

  // ACCEPTS
  task automatic accept_column();
    dpe_expect e;
    if (trace)
      $display("TRACE %0d accept column %h", cycle + 1, stream_now.data[31:0]);
    e = weights.expect_column(stream_now.fold, stream_now.data);
    e.accept_edge = cycle + 1;
    e.number = int'(columns_accepted);
    e.bubbles = ready_low_run;
    e.settled = core_state == CORE_RUN && !busy_now;
    e.vanish = core_state != CORE_RUN;
    if (first_column_edge < 0 && core_state == CORE_RUN)
      first_column_edge = cycle + 1 - reset_rise - release_shift;
    ready_low_run = 0;
    expected.push_back(e);
    columns_accepted++;
    last_accept_edge = cycle + 1;
    last_accept_ns = ns(last_edge_ps + period_ps);
  endtask

  task automatic accept_beat();
    if (trace)
      $display("TRACE %0d beat first %b last %b data %h", cycle + 1, load_now.first, load_now.last, load_now.data);
    loader.beat(load_now.first, load_now.last, load_now.data);
    while (loader.writes.size() > 0)
      weights.add(loader.writes.pop_front());
    beats_accepted++;
    last_beat_edge = cycle + 1;
    if (first_beat_edge < 0 && core_state == CORE_RUN)
      first_beat_edge = cycle + 1 - reset_rise - release_shift;
    if (load_now.first)
      header_edge = cycle + 1;
    if (load_now.last)
      last_record_edge = cycle + 1;
  endtask

  task automatic sample();
    ready_now = stream_ready === 1'b1;
    load_ready_now = load_ready === 1'b1;
    busy_now = load_busy === 1'b1;
    if (judged && core_state == CORE_RUN && (stream_ready !== ready_now || load_ready !== load_ready_now || load_busy !== busy_now))
      fail("stream_ready, load_ready or load_busy unknown");

    track_reset();
    check_result_port();
    check_loading();

    if (stream_now.valid) begin
      if (ready_now)
        accept_column();
      stream_free = ready_now;
      if (!ready_now && withdraw_percent > 0 && chance(withdraw_percent)) begin
        stream_queue.push_front(stream_now);
        stream_queue.push_front('0);
        stream_free = 1'b1;
      end
    end else begin
      stream_free = 1'b1;
    end

    if (load_now.valid) begin
      if (load_ready_now)
        accept_beat();
      load_free = load_ready_now;
      if (!load_ready_now && withdraw_percent > 0 && chance(withdraw_percent)) begin
        load_queue.push_front(load_now);
        load_queue.push_front('0);
        load_free = 1'b1;
      end
    end else begin
      load_free = 1'b1;
    end
    -> sampled;
  endtask

  // RING DRIVER AND MONITOR
  typedef struct packed {
    bit       valid;
    bit [7:0] data;
  } ring_beat_t;

  typedef struct packed {
    bit [2:0] node;
    bit [3:0] address;
    bit [7:0] value;
  } ring_access_t;

  ring_beat_t   ring_queue[$];
  ring_beat_t   ring_driven[longint];
  ring_access_t ring_reads[$];
  ring_access_t ring_writes[$];
  ring_beat_t   ring_log[$];           // beats seen at ring_out since ring_log was emptied
  bit           ring_rst_n_next = 1'b0;
  bit           ring_reset_async = 1'b0;
  bit           ring_release_loose = 1'b0; // the release met a ring_clk edge, edge 1 may come one later
  longint       ring_cycle = 0;
  longint       ring_fall = 0;         // ring cycle in which ring_rst_n was driven low
  longint       ring_release = -1;     // ring cycle in which ring_rst_n was driven high
  longint       ring_last_beat = -100;
  bit           ring_judged = 1'b0;
  int           ring_latency = -1;     // measured on the first beat, then held
  longint       ring_first_in = -1;
  bit           ring_frame_open = 1'b0;
  bit [7:0]     ring_header = '0;
  event         ring_sampled;

  longint last_ring_edge_ps = 0;
  event   ring_rose;

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      ring_cycle++;
      last_ring_edge_ps = now_ps();
      if (control_driven)
        control_taken();
      control_driven = 1'b0;
      -> ring_rose;
      #(RING_PERIOD / 4.0);
      ring_drive();
      #(RING_PERIOD / 4.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 4.0);
      ring_sample();
      #(RING_PERIOD / 4.0);
    end
  end

  task automatic wait_ring_edge(longint n);
    while (ring_cycle < n)
      @(ring_rose);
  endtask

  // A CONTROL write's data beat driven to the quad node is taken at the next
  // ring_clk edge, where the write's window for the rounding mode is set.
  // Where that edge meets a clk edge, either clk edge may be edge 1, so the
  // window is widened by one edge.
  bit       driven_in_frame = 1'b0;
  bit [7:0] driven_header = '0;
  bit       control_driven = 1'b0;
  bit [7:0] control_value = '0;
  longint   control_lead_ps = 0;    // time from that ring_clk edge to edge 1

  task automatic control_taken();
    write_outcome_t outcome;
    longint edge_one;
    bit coincident;
    outcome = WRITE_TAKEN;
    if (control_outcomes.size() > 0)
      outcome = control_outcomes.pop_front();
    control_lead_ps = clk_lead_ps(last_ring_edge_ps);
    coincident = control_lead_ps == period_ps;
    edge_one = last_edge_ps == last_ring_edge_ps ? cycle + 1 : cycle + 1 + longint'(coincident);
    if (trace)
      $display("TRACE ring CONTROL write %h to the quad node before clk edge %0d, %0d ps ahead, %s",
               control_value, edge_one, control_lead_ps, outcome.name());
    if (outcome == WRITE_DROPPED)
      return;
    mode_events.push_back(mode_event(edge_one, edge_one + MODE_OLD_LAST - longint'(coincident),
                                     outcome == WRITE_TAKEN ? edge_one - 1 + MODE_NEW_FIRST : NEVER, control_value[1]));
  endtask

  task automatic ring_drive();
    ring_beat_t b;
    if (!ring_reset_async) begin
      if (ring_rst_n_next && ring_rst_n !== 1'b1)
        ring_release = ring_cycle;
      if (!ring_rst_n_next && ring_rst_n === 1'b1)
        ring_fall = ring_cycle;
      ring_rst_n = ring_rst_n_next;
    end
    b = '0;
    if (ring_queue.size() > 0)
      b = ring_queue.pop_front();
    ring_in_valid = b.valid;
    ring_in_data = b.data;

    // frames as the quad node parses them
    control_driven = b.valid && driven_in_frame && driven_header == ring_head(0, 1'b1, 1);
    if (control_driven)
      control_value = b.data;
    if (b.valid && !driven_in_frame)
      driven_header = b.data;
    driven_in_frame = b.valid && !driven_in_frame && ring_rst_n === 1'b1;

    ring_driven[ring_cycle] = b;
    if (ring_driven.exists(ring_cycle - 32))
      ring_driven.delete(ring_cycle - 32);
    if (b.valid)
      ring_last_beat = ring_cycle;
    if (b.valid && ring_judged && ring_first_in < 0)
      ring_first_in = ring_cycle;
  endtask

  task automatic ring_sample();
    longint source;
    ring_beat_t b;
    bit maybe, early;
    logic [7:0] seen;

    if (!ring_judged && ring_release >= 0 && ring_cycle > ring_release + 1)
      ring_judged = 1'b1;
    if (ring_judged && ring_latency < 0 && ring_first_in >= 0 && ring_out_valid === 1'b1) begin
      ring_latency = int'(ring_cycle - ring_first_in);
      $display("NOTE a ring beat shows on ring_out %0d ring cycles after it was on ring_in", ring_latency);
      if (ring_latency != RING_LATENCY)
        fail($sformatf("a ring frame leaves %0d ring cycles after it enters, not %0d", ring_latency, RING_LATENCY));
    end
    if (!ring_judged || ring_latency < 0) begin
      if (ring_judged && ring_out_valid !== 1'b0)
        fail("ring_out_valid not low before any beat entered");
      -> ring_sampled;
      return;
    end

    source = ring_cycle - ring_latency;
    b = ring_driven.exists(source) ? ring_driven[source] : '0;
    // Beats around the fall of ring_rst_n may be lost, and beats offered
    // before the first edge that the ring takes after it must be.
    maybe = source >= ring_fall - ring_latency - 1 && (ring_release < ring_fall || source < ring_release);
    early = ring_release >= ring_fall && source >= ring_release && source < ring_release + RING_FIRST_EDGE - 1;
    if (ring_release_loose && ring_release >= ring_fall && source == ring_release + RING_FIRST_EDGE - 1)
      maybe = 1'b1;
    seen = ring_out_data;

    if (ring_out_valid === 1'b1) begin
      ring_log.push_back({1'b1, seen});
      if (!b.valid) begin
        fail($sformatf("ring_out_valid with no beat entering %0d ring cycles before", ring_latency));
      end else if (early) begin
        fail($sformatf("ring beat %h taken before edge %0d after ring_rst_n rose", b.data, RING_FIRST_EDGE));
      end else if ($isunknown(seen)) begin
        fail("ring_out_data unknown");
      end else if (!ring_frame_open) begin
        ring_frame_open = 1'b1;
        ring_header = seen;
        if (seen !== b.data)
          fail($sformatf("ring header %h left the ring as %h", b.data, seen));
      end else begin
        bit [2:0] node;
        bit [3:0] address;
        ring_frame_open = 1'b0;
        node = ring_header[7:5];
        address = ring_header[3:0];
        if (ring_header[4] || node > 4) begin
          if (seen !== b.data)
            fail($sformatf("ring data %h after header %h left the ring as %h", b.data, ring_header, seen));
          if (ring_header[4] && node <= 4)
            ring_writes.push_back({node, address, seen});
        end else if (address == 4'd0) begin
          if (seen !== 8'hA0 + 8'(node))
            fail($sformatf("ID of node %0d read as %h", node, seen));
        end else if (address > 4'd3) begin
          if (seen !== 8'h00)
            fail($sformatf("unmapped register %0d of node %0d read as %h", address, node, seen));
        end else begin
          ring_reads.push_back({node, address, seen});
        end
      end
    end else begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid unknown");
      else if (b.valid && !maybe && !early)
        fail($sformatf("ring beat %h entered in ring cycle %0d and never left", b.data, source));
      ring_frame_open = 1'b0;
    end
    -> ring_sampled;
  endtask

  // RING ACCESSES
  task automatic ring_cycles(int n);
    repeat (n) @(ring_sampled);
  endtask

  task automatic ring_send(bit [7:0] header, bit [7:0] data);
    ring_queue.push_back({1'b1, header});
    ring_queue.push_back({1'b1, data});
  endtask

  // Waits until every beat has left the ring and the next frame can be at
  // least eight ring cycles behind the last one.
  task automatic ring_settle();
    int n, latency;
    n = 0;
    latency = ring_latency > RING_LATENCY ? ring_latency : RING_LATENCY;
    while (ring_queue.size() > 0 || ring_cycle < ring_last_beat + latency + 5) begin
      @(ring_sampled);
      n++;
      if (n > 1000) begin
        fail("ring traffic never drained");
        return;
      end
    end
  endtask

  function automatic bit [7:0] ring_head(int node, bit write, int address);
    return {3'(node), write, 4'(address)};
  endfunction

  task automatic ring_write(int node, int address, bit [7:0] value);
    ring_send(ring_head(node, 1'b1, address), value);
    ring_settle();
  endtask

  task automatic ring_read(int node, int address, output bit [7:0] value);
    ring_reads.delete();
    ring_send(ring_head(node, 1'b0, address), 8'h00);
    ring_settle();
    value = 8'h00;
    if (ring_reads.size() != 1)
      fail($sformatf("read of node %0d register %0d did not come back", node, address));
    else
      value = ring_reads[0].value;
  endtask

  task automatic ring_expect(int node, int address, bit [7:0] wanted, string what);
    bit [7:0] value;
    ring_read(node, address, value);
    if (value !== wanted)
      fail($sformatf("%s: node %0d register %0d read %h, expected %h", what, node, address, value, wanted));
  endtask

  task automatic ring_id(int node);
    ring_send(ring_head(node, 1'b0, 0), 8'h00);
    ring_settle();
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: run still going at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // STIMULUS HELPERS
  function automatic bit [15:0] bf16(bit sign, int exponent, int fraction);
    return {sign, 8'(exponent), 7'(fraction)};
  endfunction

  function automatic bit [15:0] random_bf16(int low, int high);
    bit [31:0] r;
    r = random32();
    return {r[31], 8'(low + below(high - low + 1)), r[6:0]};
  endfunction

  // mostly normal values, now and then a zero, subnormal, infinity or NaN
  function automatic bit [15:0] random_element(int low, int high, int special_percent);
    if (chance(special_percent))
      case (below(5))
        0: return 16'h0000;
        1: return {1'b0, 8'h00, 7'(1 + below(127))};
        2: return 16'h7F80;
        3: return 16'hFF80;
        default: return {1'b0, 8'hFF, 7'(1 + below(127))};
      endcase
    return random_bf16(low, high);
  endfunction

  function automatic bit [15:0] random_weight(bit format);
    if (format)
      return random_bf16(112, 140);
    return 16'(random32());
  endfunction

  function automatic bit [255:0] random_column(int low, int high, int special_percent);
    bit [255:0] data;
    for (int r = 0; r < 16; r++)
      data[16*r +: 16] = random_element(low, high, special_percent);
    return data;
  endfunction

  function automatic bit [255:0] put(bit [255:0] data, int row, bit [15:0] value);
    data[16*row +: 16] = value;
    return data;
  endfunction

  function automatic bit [255:0] fill(bit [15:0] value);
    bit [255:0] data;
    for (int r = 0; r < 16; r++)
      data[16*r +: 16] = value;
    return data;
  endfunction

  function automatic bit [15:0] random_bitmap(int rows);
    bit [15:0] bitmap;
    bitmap = '0;
    while ($countones(bitmap) < rows)
      bitmap[below(16)] = 1'b1;
    return bitmap;
  endfunction

  function automatic weight_list_t random_weights(bit format, int n);
    weight_list_t w;
    for (int i = 0; i < n; i++)
      w.push_back(random_weight(format));
    return w;
  endfunction

  function automatic weight_list_t same_weights(bit [15:0] value, int n);
    weight_list_t w;
    for (int i = 0; i < n; i++)
      w.push_back(value);
    return w;
  endfunction

  // large weights of both signs, INT8 magnitudes of 65 to 128
  function automatic weight_list_t wide_weights(bit format, int n);
    weight_list_t w;
    bit [15:0] value;
    for (int i = 0; i < n; i++) begin
      value = 16'(random32());
      value[6] = ~value[7];
      w.push_back(format ? random_bf16(118, 136) : value);
    end
    return w;
  endfunction

  // 16 lanes cut into four nonempty segments at three distinct lanes
  typedef int split_t[4];

  function automatic split_t random_split();
    split_t lengths;
    bit [15:1] cut;
    int last, k;
    cut = '0;
    while ($countones(cut) < 3)
      cut[1 + below(15)] = 1'b1;
    last = 0;
    k = 0;
    for (int i = 1; i <= 16; i++)
      if (i == 16 || cut[i]) begin
        lengths[k] = i - last;
        last = i;
        k++;
      end
    return lengths;
  endfunction

  function automatic void add_random_column(dpe_record r, bit format, int rows);
    bit [7:0] index;
    bit [15:0] bitmap;
    index = 8'(random32());
    bitmap = random_bitmap(rows);
    r.add_column(index, bitmap, random_weights(format, rows));
  endfunction

  // columns of rows nonzeros each
  function automatic dpe_record random_record(int tile, int fold, bit format, int columns, int rows_low, int rows_high);
    dpe_record r;
    r = new(tile, fold, format);
    for (int c = 0; c < columns; c++)
      add_random_column(r, format, rows_low + below(rows_high - rows_low + 1));
    r.finish();
    return r;
  endfunction

  // folds full folds of one 16-row column each
  function automatic dpe_record full_record(int tile, int fold, bit format, int folds);
    dpe_record r;
    r = new(tile, fold, format);
    for (int c = 0; c < folds; c++)
      add_random_column(r, format, 16);
    r.finish();
    return r;
  endfunction

  // a beat with load_first low outside a record
  task automatic stray_beat();
    beat_t b;
    b.valid = 1'b1;
    b.first = 1'b0;
    b.last = chance(50);
    b.data[63:32] = random32();
    b.data[31:0] = random32();
    load_queue.push_back(b);
    beats_sent++;
  endtask

  // Reserved fields and the unused slots of a column's last value beat carry
  // random junk, which every tile must ignore.
  function automatic void scramble(dpe_record r);
    int left;
    left = 0;
    foreach (r.beats[i]) begin
      if (r.beats[i].first) begin
        r.beats[i].data[63:32] = random32();
        r.beats[i].data[31:17] = 15'(random32());
        r.beats[i].data[7:2] = 6'(random32());
        left = 0;
      end else if (left == 0) begin
        left = $countones(r.beats[i].data[31:16]);
        r.beats[i].data[63:32] = random32();
        r.beats[i].data[15:8] = 8'(random32());
      end else begin
        for (int j = left; j < 4; j++)
          r.beats[i].data[16*j +: 16] = 16'(random32());
        left = left > 4 ? left - 4 : 0;
      end
    end
  endfunction

  // drops the last n beats, so that the record ends inside its last column
  function automatic void cut_values(dpe_record r, int n);
    repeat (n)
      void'(r.beats.pop_back());
  endfunction

  task automatic send(dpe_record r, int spacing = 0);
    scramble(r);
    foreach (r.beats[i]) begin
      load_queue.push_back({1'b1, r.beats[i].first, r.beats[i].last, r.beats[i].data});
      beats_sent++;
      for (int g = 0; g < spacing; g++)
        load_queue.push_back('0);
    end
  endtask

  task automatic column(int fold, bit [255:0] data);
    stream_queue.push_back({1'b1, 8'(fold), data});
  endtask

  // a random column on a random fold of first to first+count-1
  task automatic random_column_on(int first, int count, int low, int high, int special_percent);
    int fold;
    fold = first + below(count);
    column(fold, random_column(low, high, special_percent));
  endtask

  task automatic gap(int n);
    repeat (n)
      stream_queue.push_back('0);
  endtask

  // WAITS
  task automatic cycles(int n);
    repeat (n) @(sampled);
  endtask

  task automatic give_up(string what);
    fail($sformatf("gave up waiting for %s: stream_ready %b load_ready %b load_busy %b, %0d columns and %0d beats queued, beat on the pins %b, record open %b, folds finished %0d %0d %0d %0d, write bubbles %0d",
                   what, stream_ready, load_ready, load_busy, stream_queue.size(), load_queue.size(), load_now.valid,
                   loader.in_record, weights.produced[0], weights.produced[1], weights.produced[2], weights.produced[3], bubbles));
    finish_run();
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    while (core_state != CORE_RUN) begin
      @(sampled);
      if (++n > CLEAR_CYCLES + CLEAR_SLACK + 100)
        give_up("stream_ready after reset");
    end
  endtask

  task automatic wait_streamed();
    int n;
    n = 0;
    while (stream_queue.size() > 0 || !stream_free) begin
      @(sampled);
      if (++n > WAIT_LIMIT + 2 * stream_queue.size())
        give_up("the stream to drain");
    end
  endtask

  task automatic wait_results();
    int n;
    wait_streamed();
    n = 0;
    while (expected.size() > 0) begin
      @(sampled);
      if (++n > 4 * LATENCY)
        give_up("results");
    end
  endtask

  task automatic wait_loaded();
    int n;
    n = 0;
    while (load_queue.size() > 0 || !load_free || busy_now || core_state != CORE_RUN) begin
      @(sampled);
      if (++n > WAIT_LIMIT + 2 * load_queue.size())
        give_up("load_busy to fall");
    end
  endtask

  task automatic quiet();
    wait_loaded();
    wait_results();
  endtask

  // full-rate columns over folds first to first+count-1, after the loads have settled
  task automatic sweep(int first, int count, int low = 118, int high = 136);
    for (int f = first; f < first + count; f++)
      column(f % FOLDS, random_column(low, high, 0));
  endtask

  // Counts the low cycles from the first sample that sees rst_n low, also
  // when called between a drive and a sample.
  task automatic core_reset(int low_cycles);
    rst_n_next = 1'b0;
    do
      @(sampled);
    while (rst_n !== 1'b0);
    cycles(low_cycles - 1);
    rst_n_next = 1'b1;
    cycles(1);
  endtask

  // returns in the ring cycle in which ring_rst_n is driven high
  task automatic ring_reset();
    ring_rst_n_next = 1'b0;
    ring_cycles(RING_RESET_CYCLES);
    ring_rst_n_next = 1'b1;
    ring_cycles(1);
  endtask

  int bubble_mark = 0;
  int write_mark = 0;

  task automatic mark_bubbles();
    bubble_mark = bubbles;
    write_mark = total_produced();
  endtask

  // Only for phases in which one tile loads: every fold costs exactly one bubble.
  task automatic check_bubbles(string what);
    int b, w;
    b = bubbles - bubble_mark;
    w = total_produced() - write_mark;
    if (b != w)
      fail($sformatf("%s: %0d write bubbles for %0d folds written", what, b, w));
    $display("NOTE %s: %0d folds, %0d write bubbles", what, w, b);
  endtask

  task automatic finish_run();
    if (stream_queue.size() > 0 || load_queue.size() > 0)
      fail("run ended with stimulus left in the queues");
    if (beats_accepted != beats_sent)
      fail($sformatf("%0d load beats sent, %0d accepted", beats_sent, beats_accepted));
    if (results_seen > 0)
      $display("FIGURE latency_cycles %0d", latency_high);
    if (cycle > 1)
      $display("NOTE clk edges 1 to %0d at %0d ps and %0d ps, %0.3f ps apart", cycle, first_edge_ps, last_edge_ps,
               real'(last_edge_ps - first_edge_ps) / real'(cycle - 1));
    $display("NOTE %s: %0d columns, %0d results, %0d load beats, %0d core resets, ready %0d cycles after the last reset",
             test_name, columns_accepted, results_seen, beats_accepted, resets_done, clear_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // START
  task automatic start();
    rst_n_next = 1'b0;
    ring_rst_n_next = 1'b0;
    ring_cycles(RING_RESET_CYCLES);
    ring_rst_n_next = 1'b1;
    rst_n_next = 1'b1;
    wait_ready();
    ring_cycles(2);
  endtask

  // PRELOAD
  task automatic preload(int columns, int rows_low, int rows_high, bit [3:0] formats);
    for (int t = 0; t < TILES; t++)
      send(random_record(t, 0, formats[t], columns, rows_low, rows_high));
    wait_loaded();
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    longint first_edge, accepted_before;
    real full_start, full_end, idle_start, idle_end;
    int window;

    preload(32, 4, 4, 4'b0011);
    window = 3000;
    for (int i = 0; i < window; i++)
      column(i % 8, random_column(110, 140, 0));
    accepted_before = columns_accepted;
    while (columns_accepted == accepted_before)
      @(sampled);
    first_edge = last_accept_edge;
    full_start = last_accept_ns;
    wait_streamed();
    full_end = last_accept_ns;
    $display("FIGURE columns_per_kcycle %0d",
             (columns_accepted - accepted_before) * 1000 / (last_accept_edge - first_edge + 1));
    wait_results();
    cycles(32);
    idle_start = $realtime;
    cycles(1000);
    idle_end = $realtime;
    if (results_seen != columns_accepted)
      fail("results missing after the full-rate window");
    $display("FIGURE full_start_ns %0d", $rtoi(full_start));
    $display("FIGURE full_end_ns %0d", $rtoi(full_end));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
  endtask

  // RUN: FORMATS
  task automatic run_formats();
    dpe_record r;

    // tile 0: specials, one segment each
    r = new(0, 0, 1);
    r.add_column(8'h10, 16'h0003, '{16'h3F80, 16'h3F80});
    r.add_column(8'h11, 16'h000C, '{16'hBFC0, 16'h0012});
    r.add_column(8'h12, 16'h0070, '{16'h4000, 16'hFF80, 16'h3F80});
    r.add_column(8'h13, 16'h0080, '{16'h7FC1});
    r.finish();
    send(r);

    // tile 1: ties, overflow, flush and cancellation
    r = new(1, 0, 1);
    r.add_column(8'h20, 16'h000F, same_weights(16'h3FFF, 4));
    r.add_column(8'h21, 16'h0030, '{16'h7F7F, 16'h7F00});
    r.add_column(8'h22, 16'h00C0, '{16'h0080, 16'h0100});
    r.add_column(8'h23, 16'hFF00, same_weights(16'h3F80, 8));
    r.finish();
    send(r);

    // tile 2: INT8 segments with garbage in the upper bytes
    r = new(2, 0, 0);
    r.add_column(8'h30, 16'h00FF, same_weights(16'hAB80, 8));
    r.add_column(8'h31, 16'h0F00, '{16'h127F, 16'h34FF, 16'h5600, 16'h78C3});
    r.add_column(8'h32, 16'h1000, '{16'h9A01});
    r.add_column(8'h33, 16'hE000, '{16'hBC80, 16'hDE7F, 16'hF081});
    r.finish();
    send(r);

    // tile 3: one INT8 segment over all lanes
    r = new(3, 0, 0);
    r.add_column(8'h40, 16'hFFFF, same_weights(16'h0080, 16));
    r.finish();
    send(r);

    // folds 1 and 2: random weights, formats crossed over the tiles
    for (int t = 0; t < TILES; t++) begin
      send(random_record(t, 1, t < 2, 3, 3, 8));
      send(random_record(t, 2, t >= 2, 4, 1, 6));
    end
    // fold 3: a wide exponent range
    for (int t = 0; t < TILES; t++) begin
      r = new(t, 3, 1);
      for (int c = 0; c < 4; c++) begin
        weight_list_t w;
        for (int i = 0; i < 4; i++)
          w.push_back(random_bf16(1, 254));
        r.add_column(8'(c), random_bitmap(4), w);
      end
      r.finish();
      send(r);
    end
    wait_loaded();

    hand_made_columns();
    wide_columns();
    quiet();

    // four-segment folds with one long segment, so that each segment's adder
    // tree sees every lane that it can hold, in both formats
    for (int f = 5; f < 17; f++) begin
      for (int t = 0; t < TILES; t++) begin
        split_t lengths;
        bit format;
        format = f < 13 ? (t + (f - 5) / 4) % 2 : (t + f) % 2;
        if (f < 13) begin
          lengths = '{1, 1, 1, 1};
          lengths[(f - 5) % 4] = 13;
        end else begin
          lengths = random_split();
        end
        r = new(t, f, format);
        for (int k = 0; k < 4; k++)
          r.add_column(8'(16 * f + 4 * t + k), random_bitmap(lengths[k]), wide_weights(format, lengths[k]));
        r.finish();
        send(r);
      end
    end
    wait_loaded();
    long_segment_columns(720);
    quiet();

    // rounding carries, also out of the flush range, in a fold of their own
    r = new(0, 4, 1);
    r.add_column(8'h50, 16'h007F, same_weights(16'h3FFF, 7));
    r.finish();
    send(r);
    r = new(1, 4, 1);
    r.add_column(8'h51, 16'h007F, same_weights(16'h1F7F, 7));
    r.finish();
    send(r);
    wait_loaded();
    carry_columns();
    quiet();

    // Rounding in every slot. Each segment holds three products at Emax and
    // one seven to twelve exponents lower, so every sum has 25 bits and
    // random low bits, and a quarter of them are ties.
    for (int t = 0; t < TILES; t++) begin
      r = new(t, 18, 1);
      for (int k = 0; k < 4; k++) begin
        weight_list_t w;
        bit sign;
        sign = chance(50);
        for (int i = 0; i < 3; i++)
          w.push_back(bf16(sign, 127, 'h70 + below(16)));
        w.push_back(bf16(sign, 115 + below(6), below(128)));
        r.add_column(8'(8'h60 + 4 * t + k), 16'h000F << (4 * k), w);
      end
      r.finish();
      send(r);
    end
    wait_loaded();
    slot_columns();
    quiet();

    // Toward zero. The cases of the rounding folds run in both modes and
    // again after the mode returns to nearest even, the other cases once in
    // each mode.
    load_rounding_folds();
    load_saturation_folds();
    rounding_columns();
    saturation_columns();
    quiet();
    ring_write(0, 1, 8'h02);
    hand_made_columns();
    wide_columns();
    long_segment_columns(240);
    carry_columns();
    slot_columns();
    rounding_columns();
    saturation_columns();
    quiet();
    ring_write(0, 1, 8'h00);
    rounding_columns();
    saturation_columns();
    carry_columns();
    quiet();
  endtask

  // hand-made columns on fold 0
  task automatic hand_made_columns();
    bit [255:0] base, data;

    base = fill(16'h3F80);
    column(0, base);
    column(0, put(base, 0, 16'h7F80));
    column(0, put(put(base, 0, 16'h7F80), 1, 16'hFF80));
    column(0, put(base, 0, 16'h7FC1));
    column(0, put(base, 3, 16'h7F80));
    column(0, put(base, 5, 16'h0000));
    column(0, put(base, 5, 16'h0001));
    column(0, put(put(base, 4, 16'h7F7F), 5, 16'h7F7F));
    column(0, put(put(base, 4, 16'hFF7F), 5, 16'h7F7F));
    data = '0;
    column(0, put(put(data, 6, 16'h0080), 7, 16'h0080));
    column(0, put(put(data, 6, 16'h8080), 7, 16'h0080));
    column(0, put(put(data, 6, 16'h1F80), 7, 16'h0000));
    column(0, put(put(data, 6, 16'h2000), 7, 16'h0000));
    data = fill(16'h0000);
    data = put(put(put(put(data, 0, 16'h3FFF), 1, 16'h3FFF), 2, 16'h3FFF), 3, 16'h34FF);
    column(0, data);
    column(0, put(data, 3, 16'h357F));
    column(0, put(put(put(put(data, 0, 16'hBFFF), 1, 16'hBFFF), 2, 16'hBFFF), 3, 16'hB57F));
    column(0, put(put(fill(16'h0000), 8, 16'h3FC0), 9, 16'hBFC0));
    column(0, fill(16'h0000));
    column(0, fill(16'hAB80));
    column(0, fill(16'h7F7F));
    column(0, fill(16'h0080));
    column(0, fill(16'hFFFF));
    for (int i = 0; i < 40; i++)
      column(0, random_column(100, 150, 20));
  endtask

  // random columns over folds 1 to 3
  task automatic wide_columns();
    for (int i = 0; i < 400; i++) begin
      int low, high;
      low = 1 + below(60);
      high = 150 + below(104);
      random_column_on(1, 3, low, high, 5);
    end
  endtask

  task automatic long_segment_columns(int count);
    for (int i = 0; i < count; i++)
      column(5 + i % 12, random_column(116 + below(8), 126 + below(14), 0));
  endtask

  task automatic carry_columns();
    bit [255:0] data;

    data = put(put(put(fill(16'h3FFF), 4, 16'h3D80), 5, 16'h3900), 6, 16'h3500);
    column(4, data);
    column(4, put(data, 6, 16'h3480));
    data = put(put(put(fill(16'h1F7F), 4, 16'h1D00), 5, 16'h1880), 6, 16'h1480);
    column(4, data);
    column(4, put(data, 6, 16'h1400));
  endtask

  task automatic slot_columns();
    bit [255:0] data;

    for (int i = 0; i < 200; i++) begin
      data = '0;
      for (int row = 0; row < 16; row++)
        data = put(data, row, bf16(1'b0, 127, 'h70 + below(16)));
      column(18, data);
    end
  endtask

  // ROUNDING FOLDS
  // A case is one column. Rows 0 to 12 feed a segment of 13 lanes, rows 0 to
  // 5 against weights with a significand of 255 and rows 6 to 12 against
  // weights of 128, and rows 13 to 15 feed one lane each in the other three
  // segments. Folds 20 to 23 hold the long segment in slot 0 to 3 of each
  // tile, with weights at exponent 127, and folds 24 to 27 the same at
  // exponent 1 for the flush range. Tiles 1 and 3 hold negated weights, so
  // every case runs with both signs in every slot. Fold 28 holds four one-lane
  // segments for powers of two.
  localparam int ROUNDING_FOLD = 20;
  localparam int POWER_FOLD = 28;

  typedef struct {
    bit         low;          // folds at exponent 1
    bit [255:0] data;
  } rounding_case_t;

  rounding_case_t rounding_cases[$];

  function automatic void add_rounding_case(bit low, bit [15:0] rows[$]);
    rounding_case_t c;
    c.low = low;
    c.data = '0;
    foreach (rows[r])
      c.data = put(c.data, r, rows[r]);
    rounding_cases.push_back(c);
  endfunction

  task automatic load_rounding_folds();
    dpe_record r;
    weight_list_t w;
    bit [15:0] power [TILES] = '{16'h3F80, 16'hBF80, 16'h2000, 16'hA000};

    for (int t = 0; t < TILES; t++)
      for (int f = 0; f < 8; f++) begin
        int exponent, single;
        bit sign;
        sign = t % 2;
        exponent = f < 4 ? 127 : 1;
        w = same_weights(bf16(sign, exponent, 'h7F), 6);
        w = {w, same_weights(bf16(sign, exponent, 0), 7)};
        single = 13;
        r = new(t, ROUNDING_FOLD + f, 1);
        for (int k = 0; k < 4; k++)
          if (k == f % 4) begin
            r.add_column(8'(8'h80 + 4 * f + k), 16'h1FFF, w);
          end else begin
            r.add_column(8'(8'h80 + 4 * f + k), 16'h0001 << single, '{bf16(sign, exponent, 0)});
            single++;
          end
        r.finish();
        send(r);
      end

    for (int t = 0; t < TILES; t++) begin
      r = new(t, POWER_FOLD, 1);
      for (int k = 0; k < 4; k++)
        r.add_column(8'(8'hA0 + 4 * t + k), 16'h0001 << k, '{power[t]});
      r.finish();
      send(r);
    end
    wait_loaded();

    rounding_cases.delete();
    // tie, kept odd
    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F46, 16'h3F00,
                             16'h3ABE, 16'h36B0, 16'h0000, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
    // tie, kept even
    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h0000, 16'h0000, 16'h3F7F, 16'h3F7A,
                             16'h3F00, 16'h3B58, 16'h3748, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
    // just below a tie
    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F6A,
                             16'h3F00, 16'h3A19, 16'h3650, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
    // just above a tie
    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h0000, 16'h0000, 16'h3F55, 16'h3B3F,
                             16'h376C, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
    // all ones, carry
    add_rounding_case(0, '{16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F, 16'h3F7F,
                             16'h3F7F, 16'h3F1A, 16'h3F00, 16'h3B73, 16'h3778, 16'h3D15, 16'h3CEA, 16'h3C33});
    // three bits, tie
    add_rounding_case(0, '{16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF,
                             16'h3EFF, 16'h3EAD, 16'h3E80, 16'h3A7E, 16'h35C0, 16'h3C95, 16'h3C6A, 16'h3BB3});
    // three bits, above
    add_rounding_case(0, '{16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF,
                             16'h3EFF, 16'h3EB3, 16'h3E80, 16'h38CD, 16'h3400, 16'h3C95, 16'h3C6A, 16'h3BB3});
    // three bits, below
    add_rounding_case(0, '{16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF, 16'h3EFF,
                             16'h3EFF, 16'h3EF8, 16'h3E80, 16'h3A91, 16'h36EC, 16'h3C95, 16'h3C6A, 16'h3BB3});
    // largest finite
    add_rounding_case(0, '{16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F,
                             16'h7D7F, 16'h7D1A, 16'h7D00, 16'h7973, 16'h7574, 16'h7B15, 16'h7AEA, 16'h7A33});
    // carry overflow
    add_rounding_case(0, '{16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F, 16'h7D7F,
                             16'h7D7F, 16'h7D1A, 16'h7D00, 16'h7973, 16'h7578, 16'h7B15, 16'h7AEA, 16'h7A33});
    // overflow
    add_rounding_case(0, '{16'h7DFF, 16'h7DFF, 16'h7DFF, 16'h7DFF, 16'h0000, 16'h0000, 16'h7DFD, 16'h7988,
                             16'h7538, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h7B95, 16'h7B6A, 16'h7AB3});
    // exact
    add_rounding_case(0, '{16'h3F7F, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3F5F, 16'h3B57,
                             16'h3754, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3D15, 16'h3CEA, 16'h3C33});
    // rounds up to smallest normal
    add_rounding_case(1, '{16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F,
                             16'h3D7F, 16'h3D1A, 16'h3D00, 16'h3973, 16'h3578, 16'h3B15, 16'h3AEA, 16'h3A33});
    // flushes
    add_rounding_case(1, '{16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F, 16'h3D7F,
                             16'h3D7F, 16'h3D1A, 16'h3D00, 16'h3973, 16'h3574, 16'h3B15, 16'h3AEA, 16'h3A33});
    // smallest exponent tie
    add_rounding_case(1, '{16'h3DFF, 16'h3DFF, 16'h3DFF, 16'h3DFF, 16'h0000, 16'h0000, 16'h3DA9, 16'h398D,
                             16'h3440, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h3B95, 16'h3B6A, 16'h3AB3});
  endtask

  // Every case in every slot, then powers of two, whose leading-zero count
  // the first normalize stage corrects when they are negative (-1 from
  // 0xBF80 by 0x3F80, the smallest normal number from 0xA000 by 0x2000).
  task automatic rounding_columns();
    foreach (rounding_cases[i])
      for (int k = 0; k < 4; k++)
        column(ROUNDING_FOLD + 4 * rounding_cases[i].low + k, rounding_cases[i].data);
    column(POWER_FOLD, fill(16'h3F80));
    column(POWER_FOLD, fill(16'hBF80));
    column(POWER_FOLD, fill(16'h2000));
    column(POWER_FOLD, fill(16'hA000));
  endtask

  // SATURATION FOLDS
  // An overflowing lane beside a special code, beside a zero sum and alone.
  // In fold 29 every live product has exponent 382 (0x7F00 or 0xFF00 by
  // 0x4000), so 0xFF00 by 0x4000 overflows only through the first stage's
  // lift for a negative power of two. Segments: one lane on row 0, one on
  // row 1, two on rows 2 and 3 (weights 2 and 1), two on rows 4 and 5. Fold
  // 30 has Emax 508 (0x7F00 by 0x7F00), where a zero sum's exponent before
  // the zero test is above 255. Segments: rows 0 and 1, rows 2 and 3
  // (weights 0x7F00 and 1), row 4, and row 5 with weight 1, which the
  // alignment shifts out. Tiles 1 and 3 hold the weights negated.
  localparam int SATURATION_FOLD = 29;

  task automatic load_saturation_folds();
    dpe_record r;
    for (int t = 0; t < TILES; t++) begin
      bit sign;
      sign = t % 2;
      r = new(t, SATURATION_FOLD, 1);
      r.add_column(8'(8'hB0 + 4 * t), 16'h0001, '{bf16(sign, 128, 0)});
      r.add_column(8'(8'hB1 + 4 * t), 16'h0002, '{bf16(sign, 128, 0)});
      r.add_column(8'(8'hB2 + 4 * t), 16'h000C, '{bf16(sign, 128, 0), bf16(sign, 127, 0)});
      r.add_column(8'(8'hB3 + 4 * t), 16'h0030, '{bf16(sign, 128, 0), bf16(sign, 128, 0)});
      r.finish();
      send(r);
      r = new(t, SATURATION_FOLD + 1, 1);
      r.add_column(8'(8'hC0 + 4 * t), 16'h0003, '{bf16(sign, 254, 0), bf16(sign, 254, 0)});
      r.add_column(8'(8'hC1 + 4 * t), 16'h000C, '{bf16(sign, 254, 0), bf16(sign, 127, 0)});
      r.add_column(8'(8'hC2 + 4 * t), 16'h0010, '{bf16(sign, 254, 0)});
      r.add_column(8'(8'hC3 + 4 * t), 16'h0020, '{bf16(sign, 127, 0)});
      r.finish();
      send(r);
    end
    wait_loaded();
  endtask

  function automatic bit [255:0] six_rows(bit [15:0] row0, bit [15:0] row1, bit [15:0] row2, bit [15:0] row3,
                                          bit [15:0] row4, bit [15:0] row5);
    return put(put(put(put(put(put('0, 0, row0), 1, row1), 2, row2), 3, row3), 4, row4), 5, row5);
  endfunction

  task automatic saturation_columns();
    column(SATURATION_FOLD, six_rows(16'hFF00, 16'h7F00, 16'h7F00, 16'h7F80, 16'h7F00, 16'hFF00));
    column(SATURATION_FOLD, six_rows(16'hFF00, 16'h7F00, 16'hFF00, 16'hFF80, 16'hFF00, 16'h7F00));
    column(SATURATION_FOLD, six_rows(16'h7F00, 16'hFF00, 16'h7F00, 16'h7FC1, 16'h7F00, 16'h7F00));
    column(SATURATION_FOLD, six_rows(16'hFF00, 16'hFF00, 16'hFF00, 16'h7F80, 16'hFF00, 16'h7F00));
    column(SATURATION_FOLD + 1, six_rows(16'h7F00, 16'hFF00, 16'h7F00, 16'h7F80, 16'h7F00, 16'h3F80));
    column(SATURATION_FOLD + 1, six_rows(16'hFF00, 16'h7F00, 16'hFF00, 16'hFF80, 16'hFF00, 16'h7F00));
    column(SATURATION_FOLD + 1, six_rows(16'h7F00, 16'h7F00, 16'h7F00, 16'h7FC1, 16'h0000, 16'hBF80));
  endtask

  // RUN: PACKING
  task automatic run_packing();
    dpe_record r;

    preload(24, 2, 6, 4'b0101);
    for (int t = 0; t < TILES; t++)
      send(random_record(t, 40, 1, 8, 4, 8));
    wait_loaded();
    sweep(40, 8);

    // split at lane 15, and a 16-row column starting late
    r = new(0, 10, 1);
    add_random_column(r, 1, 9);
    add_random_column(r, 1, 16);
    add_random_column(r, 1, 3);
    r.finish();
    send(r);
    r = new(0, 20, 1);
    add_random_column(r, 1, 15);
    add_random_column(r, 1, 16);
    add_random_column(r, 1, 16);
    r.finish();
    send(r);

    // four-segment folds, the fifth column opens the next fold
    r = new(1, 10, 1);
    for (int c = 0; c < 9; c++)
      add_random_column(r, 1, 1 + below(3));
    r.finish();
    send(r);
    r = new(1, 20, 0);
    for (int c = 0; c < 4; c++)
      add_random_column(r, 0, 4);
    add_random_column(r, 0, 2);
    r.finish();
    send(r);

    // empty columns first, in the middle and last
    r = new(2, 10, 0);
    r.add_column(8'hE0, 16'h0000, '{});
    r.add_column(8'hE1, 16'h0000, '{});
    add_random_column(r, 0, 3);
    r.add_column(8'hE2, 16'h0000, '{});
    add_random_column(r, 0, 2);
    add_random_column(r, 0, 5);
    r.add_column(8'hE3, 16'h0000, '{});
    add_random_column(r, 0, 1);
    add_random_column(r, 0, 1);
    r.add_column(8'hE4, 16'h0000, '{});
    r.finish();
    send(r);

    // records that end on a full fold, the next fold keeps its weights
    r = new(3, 10, 1);
    add_random_column(r, 1, 16);
    r.finish();
    send(r);
    r = new(3, 12, 1);
    add_random_column(r, 1, 10);
    add_random_column(r, 1, 6);
    r.finish();
    send(r);
    r = new(3, 14, 1);
    add_random_column(r, 1, 8);
    add_random_column(r, 1, 16);
    r.add_column(8'hEE, 16'h0000, '{});
    r.finish();
    send(r);

    // beats outside a record are dropped
    stray_beat();
    stray_beat();

    // fold numbers wrap
    send(full_record(2, 255, 1, 3));
    wait_loaded();
    sweep(10, 8);
    sweep(20, 4);
    sweep(254, 4);
    quiet();

    // an all-empty record and a header-only record replace resident folds
    r = new(0, 40, 1);
    r.add_column(8'hA0, 16'h0000, '{});
    r.add_column(8'hA1, 16'h0000, '{});
    r.finish();
    send(r);
    r = new(1, 41, 1);
    r.finish();
    send(r);
    r = new(2, 42, 0);
    r.finish();
    send(r);
    wait_loaded();
    sweep(39, 5);

    // a partial fold after a fold of large weights
    r = new(3, 43, 1);
    r.add_column(8'h01, 16'hFFFF, same_weights(16'h6F7F, 16));
    r.finish();
    send(r);
    wait_loaded();
    sweep(43, 1);
    r = new(3, 43, 1);
    r.add_column(8'h02, 16'h0013, '{16'h3F80, 16'h3FC0, 16'hBF80});
    r.finish();
    send(r);
    wait_loaded();
    column(43, fill(16'h3F80));
    column(43, fill(16'h7F00));
    sweep(43, 1);

    // Records that end exactly full, on the column beat that closes a fold, or
    // on the value beat that splits a column at lane 15 write no further
    // fold. The next fold holds live weights, which must stay.
    for (int t = 0; t < TILES; t++)
      for (int f = 61; f < 68; f += 2)
        send(random_record(t, f, f % 4 == 1, 2, 3, 6));
    wait_loaded();
    sweep(60, 8);
    for (int t = 0; t < TILES; t++) begin
      send(full_record(t, 60, 1, 1));

      r = new(t, 62, 0);
      add_random_column(r, 0, 16);
      add_random_column(r, 0, 5);
      cut_values(r, 2);
      r.finish();
      send(r);

      r = new(t, 64, 1);
      for (int c = 0; c < 5; c++)
        add_random_column(r, 1, 1 + below(3));
      cut_values(r, 1);
      r.finish();
      send(r);

      r = new(t, 66, 0);
      add_random_column(r, 0, 12);
      add_random_column(r, 0, 8);
      cut_values(r, 1);
      r.finish();
      send(r);
    end
    wait_loaded();
    sweep(60, 8);
    sweep(60, 8, 1, 254);

    // Records cut inside their last column while the open fold is partly
    // filled: on the column beat of a column of one to four nonzeros, on the
    // column beat of one that would split at lane 15, and on a value beat
    // before the column's last nonzero. The cut column ends no segment, and
    // lanes that no value beat reached stay zero.
    for (int t = 0; t < TILES; t++) begin
      r = new(t, 70, t % 2);
      add_random_column(r, t % 2, 5);
      add_random_column(r, t % 2, 1 + t);
      cut_values(r, 1);
      r.finish();
      send(r);

      r = new(t, 71, t % 2);
      add_random_column(r, t % 2, 13);
      add_random_column(r, t % 2, 6);
      cut_values(r, 2);
      r.finish();
      send(r);

      r = new(t, 72, 1);
      add_random_column(r, 1, 3);
      add_random_column(r, 1, 9);
      cut_values(r, 2);
      r.finish();
      send(r);
    end
    wait_loaded();
    sweep(70, 3);
    sweep(70, 3, 1, 254);

    // A header that cuts a column short drops the open fold, and the next
    // record of the same tile starts with a column beat.
    for (int t = 0; t < TILES; t++) begin
      r = new(t, 74, 1);
      add_random_column(r, 1, 3);
      add_random_column(r, 1, 10);
      cut_values(r, 1);
      send(r);
      r = new(t, 75, 0);
      add_random_column(r, 0, 5);
      add_random_column(r, 0, 2);
      r.finish();
      send(r);
    end
    wait_loaded();
    sweep(74, 2);

    // a header inside a record drops only the open fold
    r = new(0, 44, 1);
    add_random_column(r, 1, 16);
    add_random_column(r, 1, 16);
    add_random_column(r, 1, 5);
    send(r);
    r = new(1, 46, 0);
    add_random_column(r, 0, 7);
    r.finish();
    send(r);
    wait_loaded();
    sweep(40, 8);
    quiet();
  endtask

  // RUN: LOADS WHILE STREAMING
  task automatic stream_for(int n, int first, int count);
    for (int i = 0; i < n; i++)
      random_column_on(first, count, 116, 138, 0);
  endtask

  task automatic run_load_stream();
    dpe_record r;

    preload(40, 3, 8, 4'b1001);

    // back-to-back full folds into one tile at full stream rate
    stream_for(200, 0, 16);
    mark_bubbles();
    send(full_record(0, 0, 1, 6));
    wait_loaded();
    check_bubbles("six full folds into tile 0");
    wait_streamed();

    // back-to-back records into one tile, one of them reloading a fold
    stream_for(300, 0, 16);
    mark_bubbles();
    send(random_record(1, 2, 1, 4, 3, 8));
    send(random_record(1, 5, 0, 3, 1, 5));
    send(random_record(1, 2, 1, 2, 2, 9));
    send(full_record(1, 3, 1, 2));
    wait_loaded();
    check_bubbles("four back-to-back records into tile 1");
    wait_streamed();

    // back-to-back records into different tiles
    stream_for(400, 0, 16);
    for (int i = 0; i < 12; i++) begin
      int fold, columns;
      fold = 2 * below(8);
      columns = 1 + below(4);
      send(random_record(i % TILES, fold, i % 2, columns, 1, 16));
    end
    wait_loaded();
    wait_streamed();

    // a reload with different weights, where an OR of old and new would differ
    r = new(2, 7, 1);
    r.add_column(8'h70, 16'hFFFF, same_weights(16'h3F80, 16));
    r.finish();
    send(r);
    stream_for(60, 7, 1);
    wait_loaded();
    r = new(2, 7, 1);
    r.add_column(8'h71, 16'hFFFF, same_weights(16'h4040, 16));
    r.finish();
    send(r);
    stream_for(60, 7, 1);
    wait_loaded();
    wait_streamed();

    // a one-cycle gap just before columns on the fold being reloaded
    for (int offset = 0; offset < 14; offset++) begin
      longint gap_cycle;
      longint previous;
      gap_cycle = -1;
      previous = last_record_edge;
      send(random_record(3, 9, 1, 1, 6, 12));
      for (int n = 0; n < 40; n++) begin
        @(sampled);
        if (gap_cycle < 0 && last_record_edge != previous)
          gap_cycle = cycle + offset;
        if (stream_queue.size() == 0) begin
          if (cycle == gap_cycle)
            gap(1);
          else
            column(9, random_column(116, 138, 0));
        end
      end
      wait_loaded();
    end
    wait_streamed();

    // load_busy low, then at once a column on the reloaded fold
    for (int i = 0; i < 6; i++) begin
      send(random_record(i % TILES, 12, 1, 2, 3, 9));
      wait_loaded();
      column(12, random_column(116, 138, 0));
      column(13, random_column(116, 138, 0));
    end
    quiet();
  endtask

  // RUN: CORE RESET
  // a column on a loaded fold and a header are on the pins from the first cycle after reset
  task automatic first_access(int tile, int fold);
    column(fold, random_column(116, 138, 0));
    send(random_record(tile, fold, 1, 2, 3, 8));
  endtask

  task automatic run_core_reset();
    dpe_record r;

    // idle
    preload(12, 3, 8, 4'b0110);
    sweep(0, 8);
    quiet();
    cycles(20);
    core_reset(20);
    first_access(0, 1);
    wait_loaded();
    sweep(0, 8);
    quiet();

    // mid-traffic with loads and columns in flight
    stream_for(300, 0, 8);
    for (int t = 0; t < TILES; t++)
      send(random_record(t, 0, t % 2, 10, 6, 16), 1);
    cycles(150);
    core_reset(24);
    first_access(2, 3);
    wait_ready();
    wait_loaded();
    sweep(0, 8);
    quiet();

    // mid-record with a value beat held through the reset, then a column beat
    r = new(1, 5, 1);
    add_random_column(r, 1, 16);
    add_random_column(r, 1, 16);
    r.finish();
    send(r);
    cycles(4);
    core_reset(16);
    r = new(3, 6, 0);
    add_random_column(r, 0, 8);
    add_random_column(r, 0, 8);
    r.finish();
    for (int i = 1; i < r.beats.size(); i++) begin
      load_queue.push_back({1'b1, r.beats[i].first, r.beats[i].last, r.beats[i].data});
      beats_sent++;
    end
    wait_ready();
    wait_loaded();
    send(random_record(3, 6, 0, 2, 4, 8));
    wait_loaded();
    sweep(0, 8);
    quiet();
  endtask

  // ROUNDING MODE CHANGES
  // In the mode fold every slot sums three lanes of 0x3FFF by 0x3FFF and one
  // of 0x3F81 by 0x3C03, a tie that rounds to 0x413EA1C2 to nearest even and
  // to 0x413EA1C1 toward zero, negated in tiles 1 and 3.
  localparam int MODE_FOLD = 9;

  task automatic load_mode_fold();
    dpe_record r;
    for (int t = 0; t < TILES; t++) begin
      bit sign;
      sign = t % 2;
      r = new(t, MODE_FOLD, 1);
      for (int k = 0; k < 4; k++)
        r.add_column(8'(8'hD0 + 4 * t + k), 16'h000F << (4 * k),
                     '{bf16(sign, 127, 'h7F), bf16(sign, 127, 'h7F), bf16(sign, 127, 'h7F), bf16(sign, 127, 'h01)});
      r.finish();
      send(r);
    end
    wait_loaded();
  endtask

  task automatic mode_columns(int n);
    bit [255:0] data;
    data = '0;
    for (int row = 0; row < 16; row++)
      data = put(data, row, row % 4 == 3 ? 16'h3C03 : 16'h3FFF);
    repeat (n)
      column(MODE_FOLD, data);
  endtask

  // A CONTROL write to the quad node while mode columns stream at one a
  // cycle. The write waits for a ring cycle whose edge, at which the node
  // takes the data beat, leads the next clk edge by lead_low to lead_high ps.
  // The data beat is taken at the third ring edge from now. Both clocks keep
  // their periods in whole picoseconds, so that edge and the clk edges
  // before it are known exactly.
  task automatic mode_change(bit toward_zero, longint lead_low, longint lead_high, string what = "");
    longint lead;
    ring_settle();
    for (int n = 0; n < 1000; n++) begin
      lead = clk_lead_ps(last_ring_edge_ps + 3 * RING_PERIOD_PS);
      if (lead >= lead_low && lead < lead_high)
        break;
      ring_cycles(1);
    end
    ring_send(ring_head(0, 1'b1, 1), {6'd0, toward_zero, 1'b0});
    mode_columns(48);
    ring_settle();
    wait_results();
    if (control_lead_ps != lead)
      fail($sformatf("bench: CONTROL data beat aimed %0d ps ahead of a clk edge, taken %0d ps ahead", lead, control_lead_ps));
    $display("NOTE CONTROL write%s to %s, its data beat taken %0d ps ahead of edge 1",
             what, mode_name(toward_zero), control_lead_ps);
  endtask

  // A second CONTROL write whose header enters ring_in five ring cycles
  // after the first finds the crossing busy, is dropped with STATUS bit 0 and
  // leaves the mode as the first write set it.
  task automatic mode_write_dropped(bit toward_zero);
    ring_settle();
    control_outcomes.push_back(WRITE_TAKEN);
    control_outcomes.push_back(WRITE_DROPPED);
    ring_send(ring_head(0, 1'b1, 1), {6'd0, toward_zero, 1'b0});
    repeat (3)
      ring_queue.push_back('0);
    ring_send(ring_head(0, 1'b1, 1), {6'd0, !toward_zero, 1'b0});
    mode_columns(80);
    ring_settle();
    wait_results();
    ring_expect(0, 3, 8'h01, "STATUS after a CONTROL write into a busy crossing");
    ring_expect(0, 1, {6'd0, toward_zero, 1'b0}, "CONTROL after a dropped write");
    mode_columns(16);
    wait_results();
  endtask

  task automatic mode_held(bit toward_zero);
    int changes;
    changes = mode_changes;
    mode_change(toward_zero, 1, 5, " of the held value");
    mode_change(toward_zero, 470, 500, " of the held value");
    mode_change(toward_zero, period_ps - 4, period_ps, " of the held value");
    if (mode_changes != changes)
      fail($sformatf("CONTROL writes of the held value changed the rounding mode %0d times", mode_changes - changes));
    ring_expect(0, 3, 8'h00, "STATUS after CONTROL writes of the held value");
    ring_expect(0, 1, {6'd0, toward_zero, 1'b0}, "CONTROL after writes of the held value");
  endtask

  // RUN: RING
  task automatic run_ring();
    bit [7:0] status, value;

    preload(6, 3, 8, 4'b1010);

    // IDs, an unmapped register and a node that does not exist
    for (int n = 0; n < 5; n++)
      ring_id(n);
    ring_send(ring_head(0, 1'b1, 9), 8'h5A);
    ring_send(ring_head(0, 1'b0, 9), 8'h00);
    ring_send(ring_head(6, 1'b0, 2), 8'h3C);
    ring_send(ring_head(7, 1'b1, 2), 8'hC3);
    ring_settle();
    for (int n = 0; n < 5; n++)
      ring_expect(n, 3, 8'h00, "STATUS after start");

    // SCRATCH and CONTROL of every node with the tiles idle
    for (int n = 0; n < 5; n++) begin
      ring_write(n, 2, 8'h35 + 8'(17 * n));
      ring_write(n, 1, 8'hA4 ^ 8'(n << 1));
    end
    for (int n = 0; n < 5; n++) begin
      ring_expect(n, 2, 8'h35 + 8'(17 * n), "SCRATCH");
      ring_expect(n, 1, 8'hA4 ^ 8'(n << 1), "CONTROL");
    end

    // an abandoned header takes nothing from the frame behind it
    ring_queue.push_back({1'b1, ring_head(2, 1'b1, 2)});
    ring_queue.push_back('0);
    ring_send(ring_head(6, 1'b1, 2), 8'h77);
    ring_settle();
    ring_expect(2, 2, 8'h35 + 8'(34), "SCRATCH after an abandoned header");

    // ID and STATUS ignore writes
    ring_write(2, 0, 8'h00);
    ring_id(2);
    ring_write(3, 3, 8'hFF);
    ring_expect(3, 3, 8'h00, "STATUS after a write to it");

    // CONTROL bit 0 holds the gates open while columns and loads pass
    for (int n = 0; n < 5; n++)
      ring_write(n, 1, 8'h01);
    sweep(0, 4);
    quiet();
    for (int t = 0; t < TILES; t++)
      send(random_record(t, 1, t % 2, 4, 2, 9));
    stream_for(200, 0, 4);
    quiet();
    sweep(0, 4);
    quiet();
    for (int n = 0; n < 5; n++)
      ring_write(n, 1, 8'h00);
    sweep(0, 4);
    quiet();

    // A frame right behind a write meets the crossing busy, because the
    // acknowledge needs at least two ring cycles to come back.
    for (int n = 0; n < 5; n++) begin
      ring_reads.delete();
      ring_send(ring_head(n, 1'b1, 1), 8'h3E);
      ring_send(ring_head(n, 1'b0, 3), 8'h00);
      ring_settle();
      if (ring_reads.size() != 1 || ring_reads[0].value !== 8'h04)
        fail($sformatf("node %0d: STATUS right behind a write does not read 04 (crossing busy)", n));
      ring_expect(n, 1, 8'h3E, "CONTROL written ahead of a STATUS read");
    end

    // a second write while the crossing is busy
    for (int n = 0; n < 5; n++) begin
      ring_send(ring_head(n, 1'b1, 2), 8'h11);
      ring_send(ring_head(n, 1'b1, 2), 8'h22);
      ring_settle();
      ring_read(n, 3, status);
      ring_read(n, 2, value);
      if (status !== 8'h01)
        fail($sformatf("node %0d: STATUS reads %h after a write into a busy crossing, not 01", n, status));
      if (status[0] && value !== 8'h11)
        fail($sformatf("node %0d flagged a dropped write but SCRATCH holds %h", n, value));
      if (!status[0] && value !== 8'h22)
        fail($sformatf("node %0d dropped a write without a flag, SCRATCH holds %h", n, value));
      ring_expect(n, 3, 8'h00, "STATUS after it was read");
    end
    for (int n = 0; n < 5; n++)
      ring_write(n, 1, 8'h00);

    // The rounding mode switches inside its window, once, at ring_clk edges
    // that lead the next clk edge by 1 ps to the whole period.
    load_mode_fold();
    mode_columns(16);
    for (int i = 0; i < 10; i++) begin
      longint low;
      low = i == 0 ? 1 : (i == 9 ? period_ps - 4 : 100 * i - 30);
      mode_change(i % 2 == 0, low, i == 0 ? 5 : (i == 9 ? period_ps : low + 30));
    end
    mode_write_dropped(1'b1);
    mode_write_dropped(1'b0);
    $display("NOTE rounding mode changes: %0d seen, each from the column accepted at edge %0d to %0d",
             mode_changes, mode_switch_low, mode_switch_high);

    // CONTROL written with the value that it already holds, in each mode,
    // while mode columns stream. Every column must keep the held mode.
    mode_held(1'b0);
    ring_write(0, 1, 8'h02);
    mode_columns(16);
    wait_results();
    mode_held(1'b1);

    // Core-side writes during a core reset. The mode is toward zero before
    // it, and the core reset returns it to nearest even.
    rst_n_next = 1'b0;
    ring_cycles(6);
    ring_read(1, 3, status);
    if (status[3] !== 1'b1)
      fail($sformatf("STATUS of node 1 reads %h during a core reset", status));
    ring_write(1, 2, 8'h77);
    ring_write(0, 2, 8'h66);
    ring_write(4, 1, 8'h55);
    control_outcomes.push_back(WRITE_DROPPED);
    ring_write(0, 1, 8'h02);
    ring_expect(1, 3, 8'h0A, "STATUS after a write during core reset");
    ring_expect(1, 3, 8'h08, "STATUS read again during core reset");
    ring_expect(0, 3, 8'h0A, "STATUS of the quad node");
    ring_expect(4, 3, 8'h0A, "STATUS of node 4");
    ring_expect(1, 2, 8'h00, "SCRATCH during core reset");
    ring_id(3);
    rst_n_next = 1'b1;
    cycles(1);
    first_access(1, 0);

    // Writes during the metadata clear are dropped too, at every node. The
    // quad node's write goes last, well after the core reset itself has
    // ended, because that node counts the clear of every tile as reset.
    for (int n = 4; n >= 0; n--)
      ring_send(ring_head(n, 1'b1, 2), 8'h90 + 8'(n));
    ring_settle();
    for (int n = 0; n < 5; n++) begin
      ring_read(n, 3, status);
      if (status[1] !== 1'b1 || status[2] !== 1'b0 || status[7:4] !== 4'd0)
        fail($sformatf("STATUS of node %0d reads %h after a write during the clear", n, status));
    end
    wait_ready();

    // writes are taken once STATUS shows the core out of reset
    begin
      int polls;
      polls = 0;
      status = 8'h08;
      while (status[3] && polls < 20) begin
        ring_read(1, 3, status);
        polls++;
      end
      if (status !== 8'h00)
        fail($sformatf("STATUS of node 1 reads %h after the clear", status));
    end
    for (int n = 0; n < 5; n++) begin
      ring_expect(n, 1, 8'h00, "CONTROL after core reset");
      ring_expect(n, 2, 8'h00, "SCRATCH after core reset");
      if (n != 1)
        ring_expect(n, 3, 8'h00, "STATUS after core reset");
    end
    ring_write(1, 2, 8'h5C);
    ring_expect(1, 2, 8'h5C, "SCRATCH written after core reset");
    wait_loaded();
    sweep(0, 4);
    quiet();
    load_mode_fold();
    mode_columns(16);
    quiet();
  endtask

  // RUN: RING RESET
  bit [7:0] scratch_model [5];

  task automatic expect_scratch(string what);
    for (int n = 0; n < 5; n++)
      ring_expect(n, 2, scratch_model[n], what);
  endtask

  // Two writes to one node whose headers enter ring_in six ring cycles apart
  // are both taken. At five cycles the second is dropped with STATUS bit 0.
  // A read whose data beat follows the data beat of a taken write by four
  // cycles returns the written value.
  task automatic write_spacing(int node, int spacing);
    bit [7:0] first_value, second_value, status;
    bit [7:0] values[$];
    first_value = 8'h20 + 8'(16 * node + spacing);
    second_value = ~first_value;
    ring_reads.delete();
    ring_send(ring_head(node, 1'b1, 2), first_value);
    repeat (spacing - 2)
      ring_queue.push_back('0);
    ring_send(ring_head(node, 1'b1, 2), second_value);
    ring_queue.push_back('0);
    ring_queue.push_back('0);
    ring_send(ring_head(node, 1'b0, 2), 8'h00);
    ring_batch(values);
    ring_read(node, 3, status);
    scratch_model[node] = spacing > 5 ? second_value : first_value;
    if (values.size() != 1 || values[0] !== scratch_model[node])
      fail($sformatf("node %0d, writes %0d ring cycles apart: a read four cycles behind the last taken write did not return %h",
                     node, spacing, scratch_model[node]));
    if (status !== (spacing > 5 ? 8'h00 : 8'h01))
      fail($sformatf("node %0d, writes %0d ring cycles apart: STATUS reads %h", node, spacing, status));
    ring_expect(node, 2, scratch_model[node], $sformatf("SCRATCH after two writes %0d ring cycles apart", spacing));
    $display("NOTE node %0d, writes %0d ring cycles apart: STATUS %h, SCRATCH and the read four cycles behind %h, written %h then %h",
             node, spacing, status, values.size() > 0 ? values[0] : 8'h00, first_value, second_value);
  endtask

  task automatic run_ring_reset();
    int first_taken;

    preload(24, 3, 8, 4'b0011);
    for (int n = 0; n < 5; n++) begin
      scratch_model[n] = 8'h40 + 8'(n);
      ring_write(n, 2, scratch_model[n]);
    end

    // write spacing at every node, with columns streaming
    stream_for(600, 0, 12);
    for (int n = 0; n < 5; n++)
      for (int spacing = 5; spacing <= 7; spacing++)
        write_spacing(n, spacing);
    wait_streamed();

    // ring reset in mid-traffic, the core goes on and keeps its registers
    stream_for(1500, 0, 12);
    send(random_record(2, 3, 1, 6, 4, 12));
    send(random_record(1, 7, 0, 6, 4, 12));
    for (int n = 0; n < 5; n++)
      ring_id(n);
    ring_send(ring_head(3, 1'b0, 0), 8'h00);
    ring_queue.push_back('0);
    ring_send(ring_head(4, 1'b0, 0), 8'h00);
    ring_cycles(5);
    ring_reset();
    ring_cycles(RING_FIRST_EDGE - 2);
    ring_settle();
    for (int n = 0; n < 5; n++)
      ring_expect(n, 3, 8'h00, "STATUS after ring reset");
    expect_scratch("SCRATCH after ring reset");
    wait_loaded();
    wait_streamed();

    // a write offered at the first edge taken after each ring reset, with a frame right behind it
    for (int n = 0; n < 5; n++) begin
      stream_for(200, 0, 12);
      ring_reset();
      ring_cycles(RING_FIRST_EDGE - 2);
      scratch_model[n] = 8'hC0 + 8'(n);
      ring_send(ring_head(n, 1'b1, 2), scratch_model[n]);
      ring_send(ring_head(n, 1'b0, 0), 8'h00);
      ring_settle();
      expect_scratch($sformatf("write to node %0d at the first ring edge after reset", n));
      wait_streamed();
    end

    // beats offered from the first cycle after the release: the first taken is edge four
    ring_reset();
    ring_log.delete();
    for (int i = 0; i < 10; i++)
      ring_queue.push_back({1'b1, 8'hE0 + 8'(i)});
    ring_settle();
    first_taken = -1;
    if (ring_log.size() > 0)
      first_taken = int'(ring_log[0].data) - 'hE0 + 2;
    $display("NOTE first ring_clk edge that takes a beat after ring_rst_n rises: %0d", first_taken);
    if (first_taken != RING_FIRST_EDGE || ring_log.size() != 12 - RING_FIRST_EDGE)
      fail($sformatf("after ring reset the first beat was taken at edge %0d with %0d beats kept", first_taken, ring_log.size()));
    wait_loaded();
    sweep(0, 12);
    quiet();
  endtask

  // RUN: RESETS AT THEIR LIMITS
  // position of each node on the ring, in hops after ring_in
  function automatic int ring_position(int node);
    case (node)
      0: return 0;
      1: return 1;
      2: return 2;
      4: return 3;
      default: return 4;
    endcase
  endfunction

  // Both resets held low for their least width from power-up, and a column
  // and a record waiting on the pins from the first cycle after the release.
  task automatic start_short();
    fork
      begin
        rst_n_next = 1'b0;
        cycles(RESET_LEAST - 1);
        rst_n_next = 1'b1;
        cycles(1);
        column(0, random_column(116, 138, 0));
        send(random_record(0, 0, 1, 2, 3, 8));
      end
      begin
        ring_rst_n_next = 1'b0;
        ring_cycles(RESET_LEAST - 1);
        ring_rst_n_next = 1'b1;
      end
    join
    wait_ready();
    check_first_access("the power-up reset");
    wait_loaded();
  endtask

  task automatic check_first_access(string what);
    int n;
    n = 0;
    while ((first_column_edge < 0 || first_beat_edge < 0) && n < 40) begin
      @(sampled);
      n++;
    end
    if (first_column_edge != READY_EDGE + 1 || first_beat_edge != READY_EDGE + 1)
      fail($sformatf("after %s the first column was accepted at edge %0d and the first beat at edge %0d, not %0d",
                     what, first_column_edge, first_beat_edge, READY_EDGE + 1));
  endtask

  // frames pushed together, and the reads that come back in order
  task automatic ring_batch(output bit [7:0] values[$]);
    ring_settle();
    values.delete();
    foreach (ring_reads[i])
      values.push_back(ring_reads[i].value);
  endtask

  int late_taken = 0;
  int late_dropped = 0;
  int crossing_old = 0;
  int crossing_new = 0;

  real crossing_fall_low = 1.0e9;
  real crossing_fall_high = -1.0e9;

  // Core reset of the least width while a write to a core-side register
  // crosses, with a column and a record on the pins from the first cycle
  // after it, and one write to each node around the end of the clear. The
  // reset falls delay_clk cycles after a point 2.5 ns ahead of the ring edge
  // at which the node takes the write's data beat, and the bench prints
  // where it fell against that edge.
  task automatic core_reset_crossing(int k, int delay_clk, int end_clk);
    int node, crossing;
    longint release_cycle, taken_ps;
    real fall;
    bit [7:0] values[$];
    bit [7:0] late_value [5];

    node = k % 5;
    wait_loaded();
    stream_for(300, 0, 16);
    send(random_record(k % TILES, 16 + k % 8, k % 2, 3, 4, 12));
    while (load_queue.size() > 0 || !load_free)
      @(sampled);

    // every other write goes to CONTROL, with bit 0 holding the tile open
    crossing = k % 2 == 1 ? 1 : 2;
    if (node == 0 && crossing == 1)
      control_outcomes.push_back(WRITE_EITHER);
    ring_send(ring_head(node, 1'b1, crossing), 8'h61 + 8'(2 * k));
    while (ring_queue.size() > 0)
      @(ring_sampled);
    taken_ps = last_ring_edge_ps + RING_PERIOD_PS * (1 + ring_position(node));
    ring_cycles(ring_position(node));
    cycles(delay_clk);
    core_reset(RESET_LEAST);
    release_cycle = cycle;
    fall = real'(rst_n_fall_ps - taken_ps) / real'(period_ps);
    if (fall < crossing_fall_low)
      crossing_fall_low = fall;
    if (fall > crossing_fall_high)
      crossing_fall_high = fall;
    $display("NOTE core reset %0d falls %0.2f clk cycles after node %0d takes the write's data beat", k, fall, node);
    send(random_record((k + 1) % TILES, 16 + k % 8, 1, 2, 3, 9));

    // the register reads zero during the clear
    cycles(60);
    ring_reads.delete();
    ring_send(ring_head(node, 1'b0, crossing), 8'h00);

    // a write and a read of every node around the end of the clear
    while (cycle < release_cycle + end_clk)
      @(sampled);
    for (int n = 0; n < 5; n++) begin
      late_value[n] = 8'h10 * 8'(n + 1) + 8'(k);
      ring_send(ring_head(n, 1'b1, 2), late_value[n]);
      ring_send(ring_head(n, 1'b0, 1), 8'h00);
    end
    ring_batch(values);
    check_first_access($sformatf("core reset %0d", k));
    if (values.size() != 6)
      fail($sformatf("core reset %0d: %0d of 6 reads came back", k, values.size()));
    else begin
      if (values[0] !== 8'h00)
        fail($sformatf("core reset %0d: register %0d of node %0d reads %h during the clear", k, crossing, node, values[0]));
      for (int n = 0; n < 5; n++)
        if (values[n + 1] !== 8'h00)
          fail($sformatf("core reset %0d: CONTROL of node %0d reads %h after the reset", k, n, values[n + 1]));
    end

    // each late write was taken, or dropped with STATUS bit 1
    while (cycle < release_cycle + READY_EDGE + 80)
      @(sampled);
    ring_reads.delete();
    for (int n = 0; n < 5; n++)
      ring_send(ring_head(n, 1'b0, 3), 8'h00);
    for (int n = 0; n < 5; n++)
      ring_send(ring_head(n, 1'b0, 2), 8'h00);
    for (int n = 0; n < 5; n++)
      ring_send(ring_head(n, 1'b0, 1), 8'h00);
    ring_batch(values);
    if (values.size() != 15) begin
      fail($sformatf("core reset %0d: %0d of 15 reads came back", k, values.size()));
      return;
    end
    for (int n = 0; n < 5; n++) begin
      bit [7:0] status, scratch;
      status = values[n];
      scratch = values[n + 5];
      if (values[n + 10] !== 8'h00)
        fail($sformatf("core reset %0d: CONTROL of node %0d reads %h after the clear", k, n, values[n + 10]));
      if (status[0] || status[2] || status[3] || status[7:4] != 0)
        fail($sformatf("core reset %0d: STATUS of node %0d reads %h after the clear", k, n, status));
      if (scratch === late_value[n]) begin
        late_taken++;
        if (status[1] && n != node)
          fail($sformatf("core reset %0d: node %0d took a write and flagged it as dropped", k, n));
      end else if (scratch === 8'h00) begin
        late_dropped++;
        if (!status[1])
          fail($sformatf("core reset %0d: node %0d lost a write at the end of the clear without a flag", k, n));
      end else begin
        fail($sformatf("core reset %0d: SCRATCH of node %0d reads %h, written %h", k, n, scratch, late_value[n]));
      end
      scratch_model[n] = scratch;
    end

    // the crossing works again
    scratch_model[node] = 8'hA0 ^ 8'(k);
    ring_write(node, 2, scratch_model[node]);
    ring_expect(node, 2, scratch_model[node], $sformatf("SCRATCH written after core reset %0d", k));
    wait_streamed();
  endtask

  // waits until offset_ps after ring_clk edge n, or before it for a negative offset
  task automatic ring_edge_offset(longint n, longint offset_ps);
    if (offset_ps < 0) begin
      wait_ring_edge(n - 1);
      #(ns(RING_PERIOD_PS + offset_ps));
    end else begin
      wait_ring_edge(n);
      if (offset_ps > 0)
        #(ns(offset_ps));
    end
  endtask

  // Ring reset of the least width, released offset_ps from a ring_clk edge,
  // while a core-side write crosses and columns and a record run.
  task automatic ring_reset_at(longint release_edge, longint offset_ps);
    longint release_ps, edge_ps, phase;
    ring_reset_async = 1'b1;
    ring_rst_n_next = 1'b1;
    ring_edge_offset(release_edge - RESET_LEAST, offset_ps);
    ring_rst_n = 1'b0;
    ring_fall = ring_cycle;
    ring_edge_offset(release_edge, offset_ps);
    release_ps = now_ps();
    ring_release_loose = offset_ps < SYNC_WINDOW_PS && offset_ps > -SYNC_WINDOW_PS;
    ring_release = offset_ps < SYNC_WINDOW_PS ? release_edge - 1 : release_edge;
    ring_rst_n = 1'b1;
    ring_reset_async = 1'b0;
    edge_ps = ring_cycle == release_edge ? last_ring_edge_ps : last_ring_edge_ps + RING_PERIOD_PS;
    phase = (release_ps - last_edge_ps) % period_ps;
    $display("NOTE ring_rst_n released %0d ps from ring_clk edge %0d, %0d ps after a clk edge",
             release_ps - edge_ps, release_edge, phase);
  endtask

  task automatic ring_reset_crossing(int j, longint offset_ps);
    int node, other;
    longint first;
    bit [7:0] old_value, new_value, value, again, status;
    bit [7:0] values[$];

    node = j % 5;
    other = (node + 2) % 5;
    stream_for(120, 0, 16);
    send(random_record(j % TILES, 24 + j % 8, j % 2, 4, 3, 12));

    // The reset reaches the nodes about when the write's data beat does, so
    // some writes are lost with the frame and some cross while it arrives.
    old_value = scratch_model[node];
    new_value = 8'h80 + 8'(j);
    ring_settle();
    ring_send(ring_head(node, 1'b1, 2), new_value);
    ring_reset_at(ring_cycle + 4 + j % 3, offset_ps);

    // the first edge that the ring takes, one later if the release met an edge
    first = ring_release + RING_FIRST_EDGE - 1 + (ring_release_loose ? 1 : 0);
    ring_reads.delete();
    if (j % 2 == 0) begin
      for (int i = 0; i < 10; i++)
        ring_queue.push_back({1'b1, 8'hE0 + 8'(i)});
    end else begin
      while (ring_cycle < first - 1)
        @(ring_sampled);
      ring_send(ring_head(other, 1'b0, 2), 8'h00);
      ring_send(ring_head(other, 1'b1, 2), 8'h50 + 8'(j));
    end
    ring_batch(values);
    if (j % 2 == 1) begin
      if (values.size() != 1 || values[0] !== scratch_model[other])
        fail($sformatf("ring reset %0d: a read of node %0d at the first ring edge taken did not return %h",
                       j, other, scratch_model[other]));
      scratch_model[other] = 8'h50 + 8'(j);
    end

    // the crossing settles on the old or the new value, and its copy agrees
    status = 8'h04;
    for (int polls = 0; polls < 10 && status[2]; polls++)
      ring_read(node, 3, status);
    if (status !== 8'h00)
      fail($sformatf("ring reset %0d: STATUS of node %0d reads %h after the crossing", j, node, status));
    ring_read(node, 2, value);
    ring_read(node, 2, again);
    if (value !== again || (value !== old_value && value !== new_value))
      fail($sformatf("ring reset %0d: SCRATCH of node %0d reads %h then %h, written %h over %h",
                     j, node, value, again, new_value, old_value));
    if (value === new_value)
      crossing_new++;
    else
      crossing_old++;
    scratch_model[node] = value;
    expect_scratch($sformatf("SCRATCH after ring reset %0d", j));
    wait_streamed();
  endtask

  // Core reset released offset ns from clk edge E, with a column and a record
  // on the pins from the first cycle after the release.
  // Edge 1 is E for a release before it and E + 1 for one after it, and a
  // release within SYNC_WINDOW_PS of E may take either.
  int release_early = 0;
  int release_later = 0;

  task automatic core_release_at(longint offset_ps);
    longint near_edge, first, release_ps, measured;
    quiet();
    rst_n_next = 1'b0;
    cycles(RESET_LEAST + 1);
    near_edge = cycle + 2;
    reset_async = 1'b1;
    rst_n_next = 1'b1;
    if (offset_ps < 0) begin
      wait_clk_edge(near_edge - 1);
      #(ns(period_ps + offset_ps));
    end else begin
      wait_clk_edge(near_edge);
      if (offset_ps > 0)
        #(ns(offset_ps));
    end
    release_ps = now_ps();
    rst_n = 1'b1;
    reset_async = 1'b0;
    cycles(1);
    measured = release_ps - last_edge_ps;

    // the ports are ready from edge 262 counted from edge 1
    release_shift = int'(near_edge - reset_rise - 1);
    release_late = release_shift + 1;
    if (offset_ps <= -SYNC_WINDOW_PS)
      release_late = release_shift;
    if (offset_ps >= SYNC_WINDOW_PS)
      release_shift = release_late;
    column(0, random_column(116, 138, 0));
    send(random_record(0, 0, 1, 2, 3, 8));
    wait_ready();

    first = reset_rise + 1 + release_shift;
    if (first == near_edge)
      release_early++;
    else
      release_later++;
    if (measured != offset_ps)
      fail($sformatf("bench: rst_n aimed %0d ps from clk edge %0d, released %0d ps from it", offset_ps, near_edge, measured));
    $display("NOTE rst_n released %0d ps from clk edge %0d, taken as edge 1 by edge %0d", measured, near_edge, first);
    check_first_access($sformatf("the release %0d ps from a clk edge", offset_ps));
    release_shift = 0;
    release_late = 0;
    wait_loaded();
  endtask

  task automatic run_reset_limits();
    longint offsets [16] = '{3100, -2700, 600, -400, 200, -120, 40, -30, 10, -4, 0, 2, -1, 1300, -1900, 4400};

    preload(16, 3, 8, 4'b0110);
    for (int n = 0; n < 5; n++)
      scratch_model[n] = 8'h00;

    // core resets, the write crossing at a different cycle each time
    for (int k = 0; k < 12; k++)
      core_reset_crossing(k, 4 * k, 190 + 10 * (k % 8));
    $display("NOTE core resets fell %0.2f to %0.2f clk cycles after the crossing write's data beat reached its node",
             crossing_fall_low, crossing_fall_high);
    wait_loaded();

    // ring resets released at many phases against both clocks
    for (int j = 0; j < 16; j++)
      ring_reset_crossing(j, offsets[j]);

    // core resets released in 5 ps steps across a clk edge
    for (int step = -12; step <= 12; step++)
      core_release_at(5 * step);
    core_release_at(-200);
    core_release_at(200);
    $display("NOTE rst_n releases across a clk edge: %0d taken at that edge, %0d at the next", release_early, release_later);
    $display("NOTE writes at the end of the clear: %0d taken, %0d dropped with STATUS bit 1", late_taken, late_dropped);
    $display("NOTE writes crossing at a ring reset: %0d took effect, %0d did not", crossing_new, crossing_old);
    wait_loaded();
    sweep(0, 16);
    quiet();
  endtask

  // RUN: ISOLATED COLUMNS
  task automatic run_isolated();
    longint full_before, seen_before;
    preload(32, 3, 6, 4'b0101);
    full_before = results_full;
    seen_before = results_seen;

    // one tile held busy by a slow load
    for (int t = 0; t < TILES; t++) begin
      send(full_record(t, 100, t % 2, 8), 6);
      for (int i = 0; i < 12; i++) begin
        random_column_on(0, 8, 116, 138, 0);
        gap(20 + below(10));
      end
      wait_loaded();
      wait_results();
    end

    // one tile held open by CONTROL bit 0
    ring_write(3, 1, 8'h01);
    for (int i = 0; i < 10; i++) begin
      random_column_on(0, 8, 116, 138, 0);
      gap(25);
    end
    wait_results();
    ring_write(3, 1, 8'h00);
    for (int i = 0; i < 10; i++) begin
      random_column_on(0, 8, 116, 138, 0);
      gap(25);
    end
    quiet();
    if ((results_full - full_before) * 10 < (results_seen - seen_before) * 9)
      fail($sformatf("only %0d of %0d isolated columns met sums in all four tiles",
                     results_full - full_before, results_seen - seen_before));
  endtask

  // RUN: RANDOM MIXED WORKLOAD
  task automatic run_random();
    int folds;
    int valid_percent;
    folds = 16;
    idle_noise = 1'b1;
    withdraw_percent = 20;
    valid_percent = 50 + below(51);
    for (int step = 0; step < 2500; step++) begin
      @(sampled);
      if (stream_queue.size() == 0) begin
        if (chance(valid_percent)) begin
          int low, high;
          low = 100 + below(20);
          high = 130 + below(30);
          random_column_on(0, folds, low, high, 3);
        end else begin
          gap(1 + below(3));
        end
      end
      if (load_queue.size() == 0 && chance(4)) begin
        dpe_record r;
        int columns;
        int tile, first;
        bit format;
        format = chance(50);
        tile = below(TILES);
        first = below(folds);
        r = new(tile, first, format);
        columns = below(7);
        for (int c = 0; c < columns; c++) begin
          if (chance(15))
            r.add_column(8'(random32()), 16'h0000, '{});
          else
            add_random_column(r, format, 1 + below(16));
        end
        // now and then the next header cuts the record short
        if (!chance(8) || r.beats.size() < 2)
          r.finish();
        send(r, chance(30) ? 1 + below(3) : 0);
        if (chance(10))
          stray_beat();
      end
      if (step % 500 == 250)
        valid_percent = 50 + below(51);
    end
    send(random_record(0, 0, 1, 1, 1, 4));
    wait_loaded();
    idle_noise = 1'b0;
    withdraw_percent = 0;
    sweep(0, folds);
    quiet();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    prng = prng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 8; i++)
      void'(random32());
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("NOTE run %s, seed %0d, clk period %0d ps", test_name, seed, longint'(period_ns * 1000.0));
    mode_events.push_back(mode_event(0, 0, 0, 1'b0));
    mode_last_seen = '{-1000, -1000};

    if (test_name == "reset_limits")
      start_short();
    else
      start();
    case (test_name)
      "workload":    run_workload();
      "formats":     run_formats();
      "packing":     run_packing();
      "load_stream": run_load_stream();
      "core_reset":  run_core_reset();
      "ring":        run_ring();
      "ring_reset":  run_ring_reset();
      "isolated":    run_isolated();
      "random":      run_random();
      "reset_limits": run_reset_limits();
      default:       fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
