`timescale 1ns/1ps

// Top-level testbench of Poplin-CCE
module cce_tb;
  import cce_tb_pkg::*;

  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime NEVER = 1.0e15;
  localparam int      HISTORY = 2048;
  localparam int      MAX_RESETS = 256;

  // Clocks
  logic    clk = 0;
  logic    hclk = 0;
  realtime clk_period = 0.952;
  realtime hclk_offset = 0.101;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The fabric clock starts at an offset of 1 ps modulo 4 ps, and every core
  // clock edge falls on a multiple of 4 ps, so the two clocks never share an
  // edge and the simulator never has to order two clock domains.
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    hclk_offset = 0.101 + 0.004 * real'((phase_seed * 37 + 11) % 600);
    #(hclk_offset);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Design ports
  logic         rst_n = 0;
  logic         frag_valid = 0;
  logic         frag_ready;
  logic         frag_first = 0;
  logic [7:0]   frag_id = 0;
  logic [543:0] frag_data = 0;
  logic         sec0_valid;
  logic         sec0_ready = 0;
  logic [7:0]   sec0_id;
  logic [3:0]   sec0_index;
  logic         sec0_last;
  logic [255:0] sec0_data;
  logic         sec1_valid;
  logic         sec1_ready = 0;
  logic [7:0]   sec1_id;
  logic [3:0]   sec1_index;
  logic         sec1_last;
  logic [255:0] sec1_data;
  logic         tag_valid;
  logic         tag_ready = 0;
  logic [15:0]  tag_data;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [16:0]  scan_in = 0;
  logic [16:0]  scan_out;

  cce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_first    (frag_first),
    .frag_id       (frag_id),
    .frag_data     (frag_data),
    .sec0_valid    (sec0_valid),
    .sec0_ready    (sec0_ready),
    .sec0_id       (sec0_id),
    .sec0_index    (sec0_index),
    .sec0_last     (sec0_last),
    .sec0_data     (sec0_data),
    .sec1_valid    (sec1_valid),
    .sec1_ready    (sec1_ready),
    .sec1_id       (sec1_id),
    .sec1_index    (sec1_index),
    .sec1_last     (sec1_last),
    .sec1_data     (sec1_data),
    .tag_valid     (tag_valid),
    .tag_ready     (tag_ready),
    .tag_data      (tag_data),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  cce_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  cce_scoreboard u_sb (
    .sec0_valid (sec0_valid),
    .sec0_ready (sec0_ready),
    .sec0_id    (sec0_id),
    .sec0_index (sec0_index),
    .sec0_last  (sec0_last),
    .sec0_data  (sec0_data),
    .sec1_valid (sec1_valid),
    .sec1_ready (sec1_ready),
    .sec1_id    (sec1_id),
    .sec1_index (sec1_index),
    .sec1_last  (sec1_last),
    .sec1_data  (sec1_data),
    .tag_valid  (tag_valid),
    .tag_ready  (tag_ready),
    .tag_data   (tag_data)
  );

  // Reference tiles
  logic [543:0] tile_mem [0:4*CASE_TILES-1];
  logic [7:0]   class_mem [0:CASE_TILES-1];
  logic [7:0]   tag_low_mem [0:CASE_TILES-1];
  int           class_tiles [CLASSES][$];
  int           raw_tiles [$];
  int           small_tiles [$];

  initial begin
    $readmemh("tests/cases/tiles.memh", tile_mem);
    $readmemh("tests/cases/classes.memh", class_mem);
    $readmemh("tests/cases/tags.memh", tag_low_mem);
  end

  function automatic int sectors_of(int tile);
    return int'(tag_low_mem[tile][3:0]);
  endfunction

  // Run state
  string   test_name = "";
  string   test_list [$];
  bit      sender_done = 0;
  bit      sender_stop = 0;
  int      sender_sent = 0;
  bit      reset_busy = 0;
  int      pipes = 0;
  bit      checking = 0;
  longint  cycle = 0;
  realtime watchdog_ns = 200000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: test %s still running at %0.1f ns; frag_valid %0d frag_ready %0d, sec0 valid %0d ready %0d ID %0d, sec1 valid %0d ready %0d ID %0d, tag valid %0d ready %0d data 0x%04h; outstanding:%s",
                       test_name, $realtime, frag_valid, frag_ready, sec0_valid, sec0_ready, sec0_id,
                       sec1_valid, sec1_ready, sec1_id, tag_valid, tag_ready, tag_data, u_sb.summary()));
    end
  end

  // ---------------------------------------------------------------------
  // Core resets
  // ---------------------------------------------------------------------
  realtime reset_fall [MAX_RESETS];
  realtime reset_rise [MAX_RESETS];
  realtime fall_edge [MAX_RESETS][8];
  realtime rise_edge [MAX_RESETS][8];
  int      resets = 0;
  int      since_fall = 0;
  int      since_rise = 100;

  function automatic void new_reset_record();
    if (resets > 0 && reset_fall[resets-1] == $realtime) return;
    if (resets >= MAX_RESETS) fail("bench: too many core resets in one run");
    reset_fall[resets] = $realtime;
    reset_rise[resets] = NEVER;
    for (int k = 0; k < 8; k++) begin
      fall_edge[resets][k] = NEVER;
      rise_edge[resets][k] = NEVER;
    end
    resets++;
    since_fall = 0;
  endfunction

  initial new_reset_record();

  always @(negedge rst_n) new_reset_record();

  always @(posedge rst_n) begin
    reset_rise[resets-1] = $realtime;
    since_rise = 0;
  end

  // ---------------------------------------------------------------------
  // Beat driver and distributor model
  // ---------------------------------------------------------------------
  typedef struct {
    bit           first;
    bit [7:0]     id;
    bit [543:0]   data;
    int           tile;
    int           beat;
    int           gap;
  } beat_t;

  beat_t  beat_queue [$];
  int     event_framing = 0;
  int     event_tiles_in = 0;
  beat_t  current_beat;
  bit     have_current = 0;
  bit     offered = 0;
  int     gap_left = 0;
  int     next_id = 0;

  int     dist_count = 0;
  int     dist_pipe = 0;
  int     dist_rr = 0;
  int     dist_tile = -1;
  int     dist_id = 0;
  bit     dist_ok = 0;
  longint tiles_accepted = 0;
  longint last_tile_cycle = 0;
  realtime last_tile_time = 0;
  longint last_beat_cycle = 0;
  int     last_tile_id = 0;
  int     last_tile_pipe = 0;
  bit     boundary_stall = 0;
  int     boundary_stall_pipe = -1;
  int     boundary_stall_outstanding = 0;

  function automatic bit first_pending(int id);
    if (have_current && current_beat.first && current_beat.id == id) return 1;
    foreach (beat_queue[i]) if (beat_queue[i].first && beat_queue[i].id == id) return 1;
    return 0;
  endfunction

  function automatic void accept_beat(beat_t b);
    last_beat_cycle = cycle;
    if (b.first) begin
      if (dist_count != 0) begin
        event_framing++;
        u_sb.lose_id(dist_id);
      end else begin
        dist_pipe = dist_rr;
        dist_rr   = (dist_rr + 1) % pipes;
      end
      dist_count = 1;
      dist_tile  = b.tile;
      dist_id    = b.id;
      dist_ok    = b.beat == 0 && b.tile >= 0;
      u_sb.touch_pipe(dist_pipe, cycle);
    end else if (dist_count == 0) begin
      event_framing++;
    end else begin
      dist_ok = dist_ok && b.tile == dist_tile && b.beat == dist_count;
      dist_count++;
      u_sb.touch_pipe(dist_pipe, cycle);
      if (dist_count == 4) begin
        if (!dist_ok) fail("bench: a tile was built from beats of different case tiles");
        event_tiles_in++;
        u_sb.expect_tile(dist_pipe, dist_id, dist_tile, cycle);
        tiles_accepted++;
        last_tile_cycle = cycle;
        last_tile_time  = $realtime;
        last_tile_id    = dist_id;
        last_tile_pipe  = dist_pipe;
        dist_count = 0;
      end
    end
  endfunction

  // Output ready control
  // A test may also set ready_force to drive a ready cycle by cycle: 0 low, 1 high,
  // 2 toggling every cycle, -1 back to the percentage.
  int     ready_percent [3] = '{100, 100, 100};
  longint low_until [3] = '{0, 0, 0};
  int     ready_force [3] = '{-1, -1, -1};

  function automatic logic next_ready(int channel, logic current);
    if (ready_force[channel] == 2) return !current;
    if (ready_force[channel] >= 0) return ready_force[channel] != 0;
    return (cycle < low_until[channel]) ? 1'b0 : chance(ready_percent[channel]);
  endfunction

  // ---------------------------------------------------------------------
  // Counter model
  // ---------------------------------------------------------------------
  // The bench counts each counter's events at the pins and keeps every
  // counter as a range: events before a read's address phase less eight
  // cycles are surely in it, events up to its response may be.
  longint ev_total [COUNTERS];
  longint ev_history [COUNTERS][HISTORY];
  longint lo_base [COUNTERS];
  longint hi_base [COUNTERS];
  longint frozen_lo [COUNTERS];
  longint frozen_hi [COUNTERS];
  bit     count_enable_model = 1;
  bit     ctrl_value = 1;
  bit     ctrl_previous = 1;
  realtime ctrl_change_end = 0;

  initial begin
    for (int i = 0; i < COUNTERS; i++) begin
      ev_total[i]  = 0;
      lo_base[i]   = 0;
      hi_base[i]   = 0;
      frozen_lo[i] = 0;
      frozen_hi[i] = 0;
      for (int h = 0; h < HISTORY; h++) ev_history[i][h] = 0;
    end
  end

  // ---------------------------------------------------------------------
  // Cycle monitor
  // ---------------------------------------------------------------------
  bit     in_low_window = 0;
  bit     allow_drop = 1;
  bit     output_stalled = 0;
  longint output_stall_start = 0;
  longint last_output_stall = 0;
  longint last_tag_cycle = 0;
  realtime last_tag_time = 0;

  always @(posedge clk) begin
    int events [COUNTERS];
    cycle++;
    for (int i = 0; i < COUNTERS; i++) events[i] = 0;

    // Reset edges
    if (!rst_n) begin
      since_fall++;
      if (since_fall < 8) fall_edge[resets-1][since_fall] = $realtime;
      if (since_fall == 6) begin
        checking = 1;
        reset_flush();
      end
    end else if (since_rise < 100) begin
      since_rise++;
      if (since_rise < 8) rise_edge[resets-1][since_rise] = $realtime;
      if (since_rise == 1) for (int i = 0; i < COUNTERS; i++) hi_base[i] = ev_total[i];
      if (since_rise == 6) begin
        for (int i = 0; i < COUNTERS; i++) lo_base[i] = ev_total[i];
        for (int p = 0; p < 8; p++) u_sb.touch_pipe(p, cycle);
      end
    end
    in_low_window = (!rst_n && since_fall >= 6) || (rst_n && since_rise <= 2);
    allow_drop    = !rst_n || since_rise <= 6;

    if (checking) begin
      if ($isunknown({frag_ready, sec0_valid, sec1_valid, tag_valid}))
        fail("unknown value on frag_ready, sec0_valid, sec1_valid or tag_valid");
      if (in_low_window && (frag_ready || sec0_valid || sec1_valid || tag_valid))
        fail($sformatf("core reset: frag_ready %0d sec0_valid %0d sec1_valid %0d tag_valid %0d, all must be low",
                       frag_ready, sec0_valid, sec1_valid, tag_valid));
      if (!allow_drop && dist_count != 0 && !frag_ready)
        fail($sformatf("frag_ready low in mid-tile (after beat %0d of ID %0d)", dist_count, dist_id));

      // Outputs
      u_sb.sample(cycle, allow_drop);
      if (sec0_valid && sec0_ready) events[CNT_CH0] = 1;
      if (sec1_valid && sec1_ready) events[CNT_CH1] = 1;
      if (tag_valid && tag_ready) begin
        last_tag_cycle = cycle;
        last_tag_time  = $realtime;
        if (tag_data[3:0] == 4'd9) events[CNT_RAW] = 1;
        else events[CNT_CODED] = 1;
      end
      if ((sec0_valid && !sec0_ready) || (sec1_valid && !sec1_ready) || (tag_valid && !tag_ready)) begin
        events[CNT_OUT_STALL] = 1;
        if (!output_stalled) output_stall_start = cycle;
        last_output_stall = cycle;
      end
      output_stalled = events[CNT_OUT_STALL] != 0;

      // Input
      event_framing  = 0;
      event_tiles_in = 0;
      if (frag_valid && !frag_ready) begin
        events[CNT_IN_STALL] = 1;
        if (!allow_drop && dist_count == 0 && !boundary_stall) begin
          boundary_stall = 1;
          boundary_stall_pipe = dist_rr;
          boundary_stall_outstanding = u_sb.pipe_outstanding(dist_rr);
        end
      end
      if (frag_valid && frag_ready) begin
        accept_beat(current_beat);
        have_current = 0;
      end
      events[CNT_FRAMING]  = event_framing;
      events[CNT_TILES_IN] = event_tiles_in;
    end else if (frag_valid && frag_ready) begin
      have_current = 0;
    end

    for (int i = 0; i < COUNTERS; i++) begin
      ev_total[i] += events[i];
      ev_history[i][cycle % HISTORY] = ev_total[i];
    end

    // Next beat
    if (!have_current && beat_queue.size() > 0) begin
      current_beat = beat_queue.pop_front();
      have_current = 1;
      offered      = 0;
      gap_left     = current_beat.gap;
    end
    if (have_current && gap_left == 0) begin
      frag_valid <= 1;
      if (!offered) begin
        frag_first <= current_beat.first;
        frag_id    <= current_beat.first ? current_beat.id : 8'(random32());
        frag_data  <= current_beat.data;
        offered = 1;
      end
    end else begin
      if (have_current) gap_left--;
      frag_valid <= 0;
      frag_first <= chance(50);
      frag_id    <= 8'(random32());
      frag_data  <= random_beat();
    end

    // Ready
    sec0_ready <= next_ready(0, sec0_ready);
    sec1_ready <= next_ready(1, sec1_ready);
    tag_ready  <= next_ready(2, tag_ready);
  end

  // Everything inside the core is lost at a core reset.
  function automatic void reset_flush();
    u_sb.flush(cycle);
    if (dist_count != 0 && !first_pending(dist_id)) u_sb.lose_id(dist_id);
    dist_count = 0;
    dist_rr    = 0;
    ctrl_previous   = ctrl_value;
    ctrl_value      = 1;
    ctrl_change_end = $realtime;
    count_enable_model = 1;
    boundary_stall = 0;
  endfunction

  // ---------------------------------------------------------------------
  // Procedures
  // ---------------------------------------------------------------------
  // The tests and the tasks and functions they call are static methods of
  // this class because Verilator builds a class method once, whereas it
  // inlines a module's task at every call site.
  class steps;

    // Times that never meet a clock edge: 2 ps modulo 4 ps
    static function realtime off_edge(realtime t);
      longint ps;
      ps = longint'(t * 1000.0);
      while (ps % 4 != 2) ps++;
      return real'(ps) / 1000.0;
    endfunction

    // Clock edge times
    static function realtime clk_edge_after(realtime t, int n);
      real first;
      first = $floor(t / clk_period - 0.5) + 1.0;
      return (first + real'(n - 1) + 0.5) * clk_period;
    endfunction

    static function realtime hclk_edge_at_or_after(realtime t);
      real m;
      m = $ceil((t - hclk_offset - HCLK_PERIOD / 2.0) / HCLK_PERIOD);
      return hclk_offset + HCLK_PERIOD / 2.0 + m * HCLK_PERIOD;
    endfunction

    // Time since the last clk rising edge, in ps
    static function longint clk_phase_ps();
      realtime now;
      longint  period_ps;
      now = $realtime;
      period_ps = longint'(clk_period * 1000.0);
      return (longint'(now * 1000.0) + period_ps / 2) % period_ps;
    endfunction

    static task wait_until(realtime t);
      if (t > $realtime) #(t - $realtime);
    endtask

    // Core reset of the given length in clk cycles, starting at a random point of a cycle
    static task core_reset(int cycles_low);
      realtime start;
      start = off_edge($realtime + clk_period * real'(random_range(5, 95)) / 100.0);
      wait_until(start);
      rst_n = 0;
      #(clk_period * real'(cycles_low));
      rst_n = 1;
    endtask

    static task core_reset_at(realtime start, int cycles_low);
      reset_busy = 1;
      wait_until(off_edge(start));
      rst_n = 0;
      #(clk_period * real'(cycles_low));
      rst_n = 1;
      reset_busy = 0;
    endtask

    static task wait_core_ready();
      while (!rst_n || since_rise < 8) @(posedge clk);
      // the hclk side's view of the reset trails by up to three hclk cycles
      repeat (4) @(posedge hclk);
    endtask

    // Beats
    static task allocate_id(output int id);
      id = u_sb.find_free_id(next_id);
      while (id < 0) begin
        @(posedge clk);
        id = u_sb.find_free_id(next_id);
      end
      u_sb.claim_id(id);
      next_id = (id + 1) % 256;
    endtask

    static task push_beat(beat_t b);
      beat_queue.push_back(b);
      while (beat_queue.size() > 8) @(posedge clk);
    endtask

    static task send_tile(int tile, int gap_percent = 0, int max_gap = 1, int beats = 4, int fixed_id = -1);
      int id;
      if (fixed_id >= 0) id = fixed_id;
      else allocate_id(id);
      for (int b = 0; b < beats; b++) begin
        beat_t x;
        x.first = (b == 0);
        x.id    = 8'(id);
        x.data  = tile_mem[4*tile + b];
        x.tile  = tile;
        x.beat  = b;
        x.gap   = (gap_percent > 0 && chance(gap_percent)) ? random_range(1, max_gap) : 0;
        push_beat(x);
      end
    endtask

    // A beat not marked first, outside any tile
    static task send_loose_beat();
      beat_t x;
      x.first = 0;
      x.id    = 8'(random32());
      x.data  = random_beat();
      x.tile  = -1;
      x.beat  = -1;
      x.gap   = 0;
      push_beat(x);
    endtask

    // Output ready
    static function void set_ready(int sec0_percent, int sec1_percent, int tag_percent);
      ready_percent[0] = sec0_percent;
      ready_percent[1] = sec1_percent;
      ready_percent[2] = tag_percent;
      ready_force = '{-1, -1, -1};
    endfunction

    // Counter model
    static function longint cycle_at(realtime t);
      longint c;
      c = longint'($floor(t / clk_period + 0.5));
      if (c > cycle) c = cycle;
      return c;
    endfunction

    static function longint ev_at(int i, longint c);
      if (c >= cycle) return ev_total[i];
      if (c < 0) return 0;
      if (cycle - c >= HISTORY - 2) fail("bench: counter history too short for this transfer");
      return ev_history[i][c % HISTORY];
    endfunction

    static function void counter_range(int i, realtime t_start, realtime t_end, output longint low, output longint high);
      longint c0;
      longint c1;
      c0 = cycle_at(t_start);
      c1 = cycle_at(t_end);
      if (count_enable_model) begin
        low  = ev_at(i, c0 - 8) - lo_base[i];
        high = ev_at(i, c1) - hi_base[i];
      end else begin
        low  = frozen_lo[i] - lo_base[i];
        high = frozen_hi[i] - hi_base[i];
      end
      if (low < 0) low = 0;
    endfunction

    static function void clear_counter_model(int i, realtime t_start, realtime t_end);
      longint c0;
      longint c1;
      c0 = cycle_at(t_start);
      c1 = cycle_at(t_end);
      if (count_enable_model) begin
        hi_base[i] = ev_at(i, c0 - 8);
        lo_base[i] = ev_at(i, c1);
      end else begin
        lo_base[i] = frozen_lo[i];
        hi_base[i] = frozen_hi[i];
      end
    endfunction

    // The value is known exactly, for example after a read with no event near it
    static function void settle_counter_model(int i, longint value);
      lo_base[i] = ev_total[i] - value;
      hi_base[i] = ev_total[i] - value;
      frozen_lo[i] = ev_total[i];
      frozen_hi[i] = ev_total[i];
    endfunction

    static function void count_enable_change(bit enable, realtime t_start, realtime t_end);
      longint c0;
      longint c1;
      c0 = cycle_at(t_start);
      c1 = cycle_at(t_end);
      if (enable == count_enable_model) return;
      for (int i = 0; i < COUNTERS; i++) begin
        if (!enable) begin
          frozen_lo[i] = ev_at(i, c0 - 8);
          frozen_hi[i] = ev_at(i, c1);
        end else begin
          lo_base[i] += ev_at(i, c1) - frozen_lo[i];
          if (ev_at(i, c0 - 8) > frozen_hi[i]) hi_base[i] += ev_at(i, c0 - 8) - frozen_hi[i];
        end
      end
      count_enable_model = enable;
    endfunction

    // ---------------------------------------------------------------------
    // AHB checks
    // ---------------------------------------------------------------------
    // Response rules of the AHB table, with the reset windows widened by the
    // synchronizer's extra edge and the hclk side's two or three cycles.
    static function void judge(int index, output bit may_error, output bit must_error);
      ahb_xfer_t x;
      realtime   perform_min;
      realtime   perform_max;
      bit        bad_format;
      x = u_ahb.log_entry[index];
      bad_format  = x.size != HSIZE_WORD || x.addr[1:0] != 2'b00;
      perform_min = x.t_accept + clk_period;
      perform_max = x.t_accept + 3.0 * HCLK_PERIOD + 4.0 * clk_period;
      if (x.t_end < perform_max) perform_max = x.t_end;
      may_error  = bad_format;
      must_error = bad_format;
      for (int r = 0; r < resets; r++) begin
        realtime f1;
        realtime f2;
        realtime f5;
        realtime r2;
        realtime r5;
        f1 = fall_edge[r][1] == NEVER ? reset_fall[r] + clk_period : fall_edge[r][1];
        f2 = fall_edge[r][2] == NEVER ? reset_fall[r] + 2.0 * clk_period : fall_edge[r][2];
        f5 = fall_edge[r][5] == NEVER ? reset_fall[r] + 5.0 * clk_period : fall_edge[r][5];
        r2 = rise_edge[r][2];
        r5 = rise_edge[r][5];
        if (r == 0) begin
          f1 = -1.0;
          f2 = -1.0;
          f5 = -1.0;
        end
        if (x.t_accept > f5 + 3.0 * HCLK_PERIOD && x.t_accept < r2 + HCLK_PERIOD) must_error = 1;
        if (x.t_accept > f1 + 2.0 * HCLK_PERIOD - 0.05 && x.t_accept < r5 + 3.0 * HCLK_PERIOD + 0.05) may_error = 1;
        if (perform_min >= f5 && perform_max <= r2) must_error = 1;
        if (perform_max >= f1 && perform_min <= r5) may_error = 1;
      end
    endfunction

    static function bit reset_near(realtime t_start, realtime t_end);
      for (int r = 0; r < resets; r++) begin
        realtime lo;
        realtime hi;
        lo = reset_fall[r] - 2.0 * HCLK_PERIOD;
        hi = reset_rise[r] == NEVER ? NEVER : reset_rise[r] + 10.0 * clk_period + 4.0 * HCLK_PERIOD;
        if (t_end >= lo && t_start <= hi) return 1;
      end
      return 0;
    endfunction

    static function void check_status(logic [31:0] value, realtime t_start, realtime t_end);
      longint c0;
      bit     block_busy;
      bit     block_idle;
      if (value[19:16] != 4'(pipes))
        fail($sformatf("STATUS reads PIPES = %0d, first read as %0d", value[19:16], pipes));
      for (int p = pipes; p < 8; p++)
        if (value[8 + p]) fail($sformatf("STATUS shows absent pipe %0d idle (0x%08h)", p, value));
      if (reset_near(t_start, t_end)) return;
      c0 = cycle_at(t_start);
      block_busy = 0;
      block_idle = u_sb.outputs_quiet(c0) && last_beat_cycle < c0 - 40 && beat_queue.size() == 0 && !have_current;
      for (int p = 0; p < pipes; p++) begin
        if (u_sb.pipe_surely_busy(p, c0)) begin
          block_busy = 1;
          if (value[8 + p]) fail($sformatf("STATUS shows pipe %0d idle while it holds a tile (0x%08h)", p, value));
        end
        if (u_sb.pipe_surely_idle(p, c0)) begin
          if (!value[8 + p]) fail($sformatf("STATUS shows pipe %0d busy while it is empty (0x%08h)", p, value));
        end else begin
          block_idle = 0;
        end
      end
      if (block_busy && value[0]) fail($sformatf("STATUS shows the block idle while a pipe holds a tile (0x%08h)", value));
      if (block_idle && !value[0]) fail($sformatf("STATUS shows the block busy while it is empty (0x%08h)", value));
    endfunction

    static function string transfer_times(ahb_xfer_t x);
      string text;
      text = $sformatf("address phase at %0.3f ns, response at %0.3f ns", x.t_accept, x.t_end);
      if (resets > 1)
        text = {text, $sformatf(", rst_n fell at %0.3f ns and rose at %0.3f ns", reset_fall[resets-1], reset_rise[resets-1])};
      return text;
    endfunction

    // Judges one finished transfer and applies its effect to the models
    static function void check_transfer(int index);
      ahb_xfer_t x;
      bit        may_error;
      bit        must_error;
      int        counter;
      x = u_ahb.log_entry[index];
      if (!x.done) fail("bench: transfer checked before it finished");
      if (x.aborted || !x.sel || !(x.trans == HTRANS_NONSEQ || x.trans == HTRANS_SEQ)) return;
      judge(index, may_error, must_error);
      if (x.error && !may_error)
        fail($sformatf("AHB %s of %s (size %0d) got ERROR outside any core reset (%s)", x.write ? "write" : "read",
                       reg_name(x.addr), x.size, transfer_times(x)));
      if (!x.error && must_error)
        fail($sformatf("AHB %s of %s (size %0d, address 0x%03h) got OKAY, ERROR required (%s)", x.write ? "write" : "read",
                       reg_name(x.addr), x.size, x.addr, transfer_times(x)));
      if (x.error) return;

      counter = -1;
      if (x.addr >= REG_FRAMING_ERRORS && x.addr <= REG_OUTPUT_STALLS) counter = int'(x.addr - REG_FRAMING_ERRORS) / 4;

      // A write answered OKAY was performed before any core reset that fell
      // after its address phase, and that reset has cleared its effect.
      if (x.write && resets > 1 && reset_fall[resets-1] > x.t_accept) return;

      if (x.write) begin
        if (x.addr == REG_CTRL) begin
          ctrl_previous   = ctrl_value;
          ctrl_value      = x.wdata[0];
          ctrl_change_end = x.t_end;
          count_enable_change(x.wdata[0], x.t_accept, x.t_end);
        end else if (counter >= 0) begin
          clear_counter_model(counter, x.t_accept, x.t_end);
        end
        return;
      end

      if (x.addr == REG_CTRL) begin
        if (x.rdata[31:1] != 0) fail($sformatf("CTRL reads 0x%08h, bits 31 to 1 must read 0", x.rdata));
        if (x.rdata[0] != ctrl_value && !(x.rdata[0] == ctrl_previous && x.t_accept < ctrl_change_end))
          fail($sformatf("CTRL reads %0d, expected %0d (%s)", x.rdata[0], ctrl_value, transfer_times(x)));
      end else if (x.addr == REG_STATUS) begin
        check_status(x.rdata, x.t_accept, x.t_end);
      end else if (counter >= 0) begin
        longint low;
        longint high;
        if (reset_near(x.t_accept, x.t_end)) return;
        counter_range(counter, x.t_accept, x.t_end, low, high);
        if (longint'(x.rdata) < low || longint'(x.rdata) > high)
          fail($sformatf("%s reads %0d, expected %0d%s", reg_name(x.addr), x.rdata, low,
                         high == low ? "" : $sformatf(" to %0d", high)));
      end else begin
        if (x.rdata != 0) fail($sformatf("unmapped address 0x%03h reads 0x%08h", x.addr, x.rdata));
      end
    endfunction

    static task ahb_wait(int index);
      while (!u_ahb.log_entry[index].done) @(posedge hclk);
    endtask

    static task ahb_wait_all();
      while (u_ahb.pending.size() > 0 || u_ahb.address_index >= 0 || u_ahb.data_index >= 0) @(posedge hclk);
    endtask

    // Fabric reset of the given length in hclk cycles, from the next edge
    static task bus_reset(int cycles);
      @(negedge hclk);
      u_ahb.start_bus_reset(cycles);
      while (u_ahb.reset_left > 0) @(posedge hclk);
    endtask

    static task reg_read(logic [11:0] addr, output logic [31:0] value, output bit error);
      int index;
      index = u_ahb.push(u_ahb.word(0, addr, 0));
      ahb_wait(index);
      check_transfer(index);
      value = u_ahb.log_entry[index].rdata;
      error = u_ahb.log_entry[index].error;
    endtask

    static task reg_write(logic [11:0] addr, logic [31:0] value, output bit error);
      int index;
      index = u_ahb.push(u_ahb.word(1, addr, value));
      ahb_wait(index);
      check_transfer(index);
      error = u_ahb.log_entry[index].error;
    endtask

    static task read_ok(logic [11:0] addr, output logic [31:0] value);
      bit error;
      reg_read(addr, value, error);
      if (error) fail($sformatf("AHB read of %s got ERROR", reg_name(addr)));
    endtask

    static task write_ok(logic [11:0] addr, logic [31:0] value);
      bit error;
      reg_write(addr, value, error);
      if (error) fail($sformatf("AHB write of %s got ERROR", reg_name(addr)));
    endtask

    static task check_registers();
      logic [31:0] value;
      read_ok(REG_CTRL, value);
      read_ok(REG_STATUS, value);
      for (int i = 0; i < COUNTERS; i++) read_ok(counter_addr(i), value);
    endtask

    // Pushes a transfer so that its address phase is sampled at the first
    // hclk edge at or after the given time
    static task push_at(ahb_xfer_t x, realtime t_accept, output int index);
      @(negedge hclk);
      while ($realtime + 1.5 * HCLK_PERIOD < t_accept) @(negedge hclk);
      index = u_ahb.push(x);
    endtask

    // ---------------------------------------------------------------------
    // Common steps
    // ---------------------------------------------------------------------
    // Cycle and time of the tag that brings the delivered count to the target
    static task wait_tags(longint target, output longint at_cycle, output realtime at_time);
      while (u_sb.tiles_done < target) @(posedge clk);
      at_cycle = last_tag_cycle;
      at_time  = last_tag_time;
      if (u_sb.tiles_done != target) fail("bench: two tags counted in one cycle");
    endtask

    static task drain(int timeout_cycles = 20000);
      longint start;
      start = cycle;
      while (beat_queue.size() > 0 || have_current || u_sb.outstanding() > 0) begin
        @(posedge clk);
        if (cycle - start > timeout_cycles)
          fail($sformatf("tiles not delivered after %0d cycles; outstanding:%s", timeout_cycles, u_sb.summary()));
      end
    endtask

    static task quiesce();
      drain();
      repeat (60) @(posedge clk);
      u_sb.release_lost();
      boundary_stall = 0;
    endtask

    static task power_up();
      logic [31:0] value;
      int          index;
      u_ahb.start_bus_reset(8);
      #(clk_period * 16.0 + 0.002);
      rst_n = 1;
      while (u_ahb.reset_left > 0) @(posedge hclk);
      wait_core_ready();
      index = u_ahb.push(u_ahb.word(0, REG_STATUS, 0));
      ahb_wait(index);
      value = u_ahb.log_entry[index].rdata;
      if (u_ahb.log_entry[index].error) fail("AHB read of STATUS after power-up got ERROR");
      pipes = int'(value[19:16]);
      if (pipes < 6 || pipes > 8) fail($sformatf("STATUS reads PIPES = %0d (0x%08h), 6 to 8 expected", pipes, value));
      check_transfer(index);
      check_reset_values();
    endtask

    static task check_reset_values();
      logic [31:0] value;
      read_ok(REG_CTRL, value);
      if (value != 32'h1) fail($sformatf("CTRL reads 0x%08h after reset, expected 0x00000001", value));
      for (int i = 0; i < COUNTERS; i++) begin
        read_ok(counter_addr(i), value);
      end
    endtask

    static function int pick(int list [$]);
      return list[random_range(0, list.size() - 1)];
    endfunction

    static function int pick_any();
      return random_range(0, CASE_TILES - 1);
    endfunction

    static task send_random_tiles(int count, int gap_percent, int max_gap);
      for (int i = 0; i < count; i++) send_tile(pick_any(), gap_percent, max_gap);
    endtask

    static function string fixed2(real value);
      return $sformatf("%0.2f", $floor(value * 100.0) / 100.0);
    endfunction

    // With every sector channel blocked from an empty block, the input must take
    // at least 16 tiles for each pipe before it stalls at a tile boundary.
    static task credit_check(bit with_cuts);
      int cut_ids [4];
      quiesce();
      // Cut tiles take their IDs from four that no whole tile uses meanwhile
      for (int i = 0; i < 4; i++) allocate_id(cut_ids[i]);
      set_ready(0, 0, 100);
      boundary_stall = 0;
      sender_sent = 0;
      sender_stop = 0;
      sender_done = 0;
      fork
        begin
          while (!sender_stop && sender_sent < 240) begin
            if (with_cuts) send_tile(pick(raw_tiles), 0, 1, random_range(1, 3), cut_ids[sender_sent % 4]);
            send_tile(pick(raw_tiles));
            sender_sent++;
          end
          sender_done = 1;
        end
      join_none
      while (!boundary_stall && !(sender_done && beat_queue.size() == 0 && !have_current)) @(posedge clk);
      sender_stop = 1;
      if (!boundary_stall) fail($sformatf("input never stalled with both sector channels blocked (%0d tiles taken)", sender_sent));
      if (boundary_stall_outstanding < 16)
        fail($sformatf("input stalled for pipe %0d holding only %0d tiles, it has 16 credits",
                       boundary_stall_pipe, boundary_stall_outstanding));
      repeat (100) @(posedge clk);
      set_ready(100, 100, 100);
      while (!sender_done) @(posedge clk);
      drain();
      for (int i = 0; i < 4; i++) u_sb.lose_id(cut_ids[i]);
      quiesce();
    endtask

    // ---------------------------------------------------------------------
    // Tests
    // ---------------------------------------------------------------------
    `include "cce_tb_tests.svh"

  endclass

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";

    #0;
    for (int t = 0; t < CASE_TILES; t++) begin
      if (class_mem[t] >= CLASSES) fail($sformatf("case tile %0d has class %0d", t, class_mem[t]));
      if (sectors_of(t) == 9) raw_tiles.push_back(t);
      if (class_mem[t] inside {0, 1, 2, 4, 10, 11, 12} && sectors_of(t) <= 3) small_tiles.push_back(t);
    end

    // Each class list is built whole and then assigned. Verilator 5.046 pushes onto an
    // element of an array of queues through a temporary that it never reloads, so each
    // list would also collect the tiles of every class before it.
    for (int c = 0; c < CLASSES; c++) begin
      int members [$];
      members.delete();
      for (int t = 0; t < CASE_TILES; t++) if (int'(class_mem[t]) == c) members.push_back(t);
      class_tiles[c] = members;
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (class_tiles[c].size() == 0) fail($sformatf("no case tile of class %0d", c));
      foreach (class_tiles[c][i])
        if (int'(class_mem[class_tiles[c][i]]) != c) fail($sformatf("bench: case tile %0d listed in class %0d", class_tiles[c][i], c));
    end

    // A run may name several tests, separated by commas, which then follow
    // each other in one simulation with the closing checks after each.
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    steps::power_up();
    foreach (test_list[t]) begin
      longint  start_cycle;
      realtime start_time;
      start_cycle = cycle;
      start_time  = $realtime;
      case (test_list[t])
        "workload":       steps::test_workload();
        "latency":        steps::test_latency();
        "allraw":         steps::test_allraw();
        "backpressure":   steps::test_backpressure();
        "ahb":            steps::test_ahb();
        "core_reset":     steps::test_core_reset();
        "fabric_reset":   steps::test_fabric_reset();
        "both_resets":    steps::test_both_resets();
        "crossing_reset": steps::test_crossing_reset();
        "framing":        steps::test_framing();
        "channels":       steps::test_channels();
        "random":         steps::test_random();
        "ready_head":     steps::test_ready_head();
        "full_stall":     steps::test_full_stall();
        "tag_last_first": steps::test_tag_last_first();
        "merge_reset":    steps::test_merge_reset();
        default:          fail($sformatf("unknown test %s", test_list[t]));
      endcase

      // Closing checks
      steps::set_ready(100, 100, 100);
      steps::quiesce();
      steps::check_registers();
      $display("test %s: %0d cycles, %0.1f ns", test_list[t], cycle - start_cycle, $realtime - start_time);
    end
    $display("tiles delivered %0d, sectors %0d, cycles %0d", u_sb.tiles_done, u_sb.sectors_done, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
