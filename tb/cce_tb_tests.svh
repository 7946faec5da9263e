// Test sequences of cce_tb, included inside its class of procedures

// ---------------------------------------------------------------------
// Sustained throughput
// ---------------------------------------------------------------------
// Tiles on pipes 0 to 3 are raw and those on the other pipes are one- or
// two-fragment tiles of one to three sectors, so every raw tile lands on the
// same four pipes. The rate is taken from the tags over 512 tiles after 640,
// by which time any queue that the input outruns is full, while the input is
// still offered tiles without a gap.
static task test_workload();
  localparam int WARM = 640;
  localparam int WINDOW = 512;
  int      plan [$];
  int      total;
  longint  sectors;
  longint  start_cycle;
  longint  end_cycle;
  longint  start_accepted;
  longint  end_accepted;
  realtime start_time;
  realtime end_time;
  real     rate;
  real     input_rate;
  real     average;

  total = ((WARM + WINDOW + 256) / pipes + 1) * pipes;
  sectors = 0;
  for (int k = 0; k < total; k++) begin
    int tile;
    tile = (k % pipes) < 4 ? pick(raw_tiles) : pick(small_tiles);
    plan.push_back(tile);
    sectors += sectors_of(tile);
  end
  average = real'(sectors) / real'(total);
  if (average > 8.0) fail($sformatf("bench: workload averages %0.2f sectors a tile", average));

  set_ready(100, 100, 100);
  sender_done = 0;
  fork
    begin
      foreach (plan[k]) send_tile(plan[k]);
      sender_done = 1;
    end
  join_none

  wait_tags(WARM, start_cycle, start_time);
  start_accepted = tiles_accepted;
  wait_tags(WARM + WINDOW, end_cycle, end_time);
  end_accepted = tiles_accepted;
  if (sender_done) fail("bench: the workload's input ran dry inside the window");
  while (!sender_done) @(posedge clk);

  rate       = real'(WINDOW) * 32.0 / real'(end_cycle - start_cycle);
  input_rate = real'(end_accepted - start_accepted) * 32.0 / real'(end_cycle - start_cycle);
  $display("workload: %0d tiles, %0.2f sectors a tile, raw tiles on pipes 0 to 3 of %0d", total, average, pipes);
  $display("FIGURE tiles_per_32_cycles %s", fixed2(rate));
  $display("FIGURE workload_input_tiles_per_32_cycles %s", fixed2(input_rate));
  $display("FIGURE workload_sectors_per_tile %0.2f", average);
  $display("FIGURE workload_start_ns %0.1f", start_time);
  $display("FIGURE workload_end_ns %0.1f", end_time);
endtask

// ---------------------------------------------------------------------
// Latency of isolated tiles
// ---------------------------------------------------------------------
static task test_latency();
  int class_max [CLASSES];
  int worst;
  worst = 0;
  set_ready(100, 100, 100);
  for (int c = 0; c < CLASSES; c++) begin
    int n;
    int count;
    class_max[c] = 0;
    n = class_tiles[c].size();
    count = n < 8 ? n : 8;
    for (int i = 0; i < count; i++) begin
      int     tile;
      longint count_before;
      longint accept;
      int     id;
      int     pipe;
      int     latency;
      bit     hold;
      tile = class_tiles[c][i * n / count];
      hold = (i == 0);
      drain();
      repeat (40) @(posedge clk);
      if (hold) set_ready(0, 0, 100);
      count_before = tiles_accepted;
      send_tile(tile);
      while (!(tiles_accepted > count_before)) @(posedge clk);
      accept = last_tile_cycle;
      id     = last_tile_id;
      pipe   = last_tile_pipe;
      while (u_sb.first_offer[id] < 0) begin
        @(posedge clk);
        if (cycle - accept > 400) fail($sformatf("no sector of isolated case tile %0d after 400 cycles", tile));
      end
      latency = int'(u_sb.first_offer[id] - accept);
      if (latency > class_max[c]) class_max[c] = latency;
      if (latency > worst) worst = latency;

      // The held tile identifies its pipe through STATUS
      if (hold) begin
        logic [31:0] value;
        logic [7:0]  expected;
        repeat (12) @(posedge clk);
        read_ok(REG_STATUS, value);
        expected = 8'((1 << pipes) - 1) & ~(8'(1) << pipe);
        if (value[15:8] != expected || value[0])
          fail($sformatf("STATUS 0x%08h with one tile in pipe %0d, expected idle bits 0x%02h and block busy",
                         value, pipe, expected));
        set_ready(100, 100, 100);
      end
    end
    $display("FIGURE latency_class%0d_cycles %0d", c, class_max[c]);
  end
  $display("FIGURE latency_cycles %0d", worst);
endtask

// ---------------------------------------------------------------------
// Raw tiles only
// ---------------------------------------------------------------------
// The merge settles to a rate that depends on how the stream started, so the
// rate is taken twice: from an empty block with every output ready, and
// after both sector channels were held until the input stalled. Each window
// opens well after the input first stalls on credits, once the number of
// tiles inside has settled, and both ends of the block are measured.
static task allraw_window(string name, int skip, int window, output real input_rate, output real output_rate);
  longint  base;
  longint  start_cycle;
  longint  end_cycle;
  longint  start_accepted;
  longint  end_accepted;
  realtime start_time;
  realtime end_time;
  base = u_sb.tiles_done;
  wait_tags(base + skip, start_cycle, start_time);
  start_accepted = tiles_accepted;
  wait_tags(base + skip + window, end_cycle, end_time);
  end_accepted = tiles_accepted;
  output_rate = real'(window) * 32.0 / real'(end_cycle - start_cycle);
  input_rate  = real'(end_accepted - start_accepted) * 32.0 / real'(end_cycle - start_cycle);
  $display("allraw %s: %0.3f tiles per 32 cycles out, %0.3f in, %0d tiles inside at the window start and %0d at its end",
           name, output_rate, input_rate, start_accepted - (base + skip), end_accepted - (base + skip + window));
endtask

static task test_allraw();
  real expected;
  real rate [4];
  real worst;

  set_ready(100, 100, 100);
  sender_stop = 0;
  sender_done = 0;
  boundary_stall = 0;
  fork
    begin
      while (!sender_stop) send_tile(pick(raw_tiles));
      sender_done = 1;
    end
  join_none

  // From an empty block
  while (!boundary_stall) @(posedge clk);
  allraw_window("from empty", 1500, 800, rate[0], rate[1]);

  // After the channels were held
  set_ready(0, 0, 100);
  boundary_stall = 0;
  while (!boundary_stall) @(posedge clk);
  repeat (50) @(posedge clk);
  set_ready(100, 100, 100);
  allraw_window("after a hold", 3000, 800, rate[2], rate[3]);
  sender_stop = 1;
  while (!sender_done) @(posedge clk);

  expected = 64.0 / 9.0;
  worst = rate[0];
  foreach (rate[i]) if (rate[i] < worst) worst = rate[i];
  $display("FIGURE allraw_tiles_per_32_cycles %s", fixed2(worst));
  foreach (rate[i])
    if (rate[i] < expected * 0.97 || rate[i] > expected * 1.03)
      fail($sformatf("raw tiles %s at %0.3f tiles per 32 cycles %s, expected %0.3f within 3%%",
                     i % 2 == 0 ? "enter" : "leave", rate[i], i < 2 ? "from an empty block" : "after a hold on both channels",
                     expected));
endtask

// ---------------------------------------------------------------------
// Backpressure
// ---------------------------------------------------------------------
static task test_backpressure();
  bit done;

  // One output blocked at a time
  for (int channel = 0; channel < 3; channel++) begin
    quiesce();
    set_ready(100, 100, 100);
    low_until[channel] = cycle + 800;
    send_random_tiles(150, 20, 3);
    drain();
  end

  // Random ready on all three, with long holds
  quiesce();
  set_ready(60, 70, 50);
  done = 0;
  fork
    begin
      send_random_tiles(300, 20, 3);
      done = 1;
    end
    while (!done) begin
      int channel;
      repeat (random_range(20, 80)) @(posedge clk);
      channel = random_range(0, 2);
      low_until[channel] = cycle + random_range(0, 120);
    end
  join
  set_ready(100, 100, 100);
  drain();

  // One pipe's credits run out with the channels blocked
  credit_check(0);
endtask

// ---------------------------------------------------------------------
// Register access
// ---------------------------------------------------------------------
static function ahb_xfer_t transfer(bit sel, bit write, logic [11:0] addr, logic [31:0] wdata,
                                       logic [2:0] size = HSIZE_WORD, logic [1:0] trans = HTRANS_NONSEQ,
                                       logic [2:0] burst = HBURST_SINGLE);
  ahb_xfer_t x;
  x = u_ahb.word(write, addr, wdata);
  x.sel   = sel;
  x.size  = size;
  x.trans = trans;
  x.burst = burst;
  return x;
endfunction

static task run_batch(ahb_xfer_t batch [$]);
  int index [$];
  foreach (batch[i]) index.push_back(u_ahb.push(batch[i]));
  ahb_wait(index[index.size() - 1]);
  ahb_wait_all();
  foreach (index[i]) check_transfer(index[i]);
endtask

static task short_traffic(int tiles);
  set_ready(70, 70, 80);
  send_tile(pick(raw_tiles));
  send_loose_beat();
  send_tile(pick(class_tiles[5]), 0, 1, 2);
  for (int i = 0; i < tiles; i++) send_tile(pick_any(), 10, 2);
  send_tile(pick(raw_tiles));
  set_ready(100, 100, 100);
  quiesce();
endtask

static task expect_counters_nonzero(string when);
  logic [31:0] value;
  for (int i = 0; i < COUNTERS; i++) begin
    if (i == CNT_IN_STALL) continue;
    read_ok(counter_addr(i), value);
    if (value == 0) fail($sformatf("%s is 0 %s", reg_name(counter_addr(i)), when));
  end
endtask

// The clearing write and one counted event in the same core cycle. A read at
// the same hclk phase first finds the core cycle in which the core side
// performs an access, counted in output stall cycles at the pins; the write
// is then issued at that phase again with the stall ending in that cycle,
// one cycle before it or one cycle after it.
static task same_cycle_clear();
  logic [31:0] value;
  longint      stall_start;
  longint      push_cycle;
  longint      offset;
  longint      phase;
  longint      events;
  int          index;
  int          tile;

  tile = class_tiles[0][0];

  // Calibration
  quiesce();
  write_ok(REG_OUTPUT_STALLS, 32'h0);
  set_ready(0, 0, 100);
  events = ev_total[CNT_OUT_STALL];
  send_tile(tile);
  while (ev_total[CNT_OUT_STALL] == events) @(posedge clk);
  repeat (10) @(posedge clk);
  stall_start = output_stall_start;
  @(negedge hclk);
  phase = clk_phase_ps();
  push_cycle = cycle;
  index = u_ahb.push(u_ahb.word(0, REG_OUTPUT_STALLS, 0));
  ahb_wait(index);
  check_transfer(index);
  if (u_ahb.log_entry[index].error) fail("AHB read of OUTPUT_STALLS got ERROR");
  offset = stall_start + longint'(u_ahb.log_entry[index].rdata) - push_cycle;
  set_ready(100, 100, 100);
  quiesce();

  for (int delta = -1; delta <= 1; delta++) begin
    longint boundary;
    write_ok(REG_OUTPUT_STALLS, 32'h0);
    set_ready(0, 0, 100);
    events = ev_total[CNT_OUT_STALL];
    send_tile(tile);
    while (ev_total[CNT_OUT_STALL] == events) @(posedge clk);
    repeat (10) @(posedge clk);
    @(negedge hclk);
    while (clk_phase_ps() != phase) @(negedge hclk);
    push_cycle = cycle;
    boundary = push_cycle + offset + delta;
    if (boundary <= cycle + 1) fail("bench: access offset too small to place the stall");
    low_until[0] = boundary;
    low_until[1] = boundary;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    index = u_ahb.push(u_ahb.word(1, REG_OUTPUT_STALLS, 32'hffff_ffff));
    ahb_wait(index);
    check_transfer(index);
    if (u_ahb.log_entry[index].error) fail("AHB write of OUTPUT_STALLS got ERROR");
    quiesce();
    read_ok(REG_OUTPUT_STALLS, value);
    if (value != 32'(delta + 1))
      fail($sformatf("OUTPUT_STALLS reads %0d after a clearing write with the last stall %0d cycles from it, expected %0d",
                     value, delta, delta + 1));
    settle_counter_model(CNT_OUT_STALL, value);
  end
endtask

// Counts past 16 bits. A loose beat is accepted in every cycle while one
// sector waits at the blocked channels, so FRAMING_ERRORS and OUTPUT_STALLS
// both pass 65,536.
static task long_count();
  logic [31:0] value;
  quiesce();
  write_ok(REG_FRAMING_ERRORS, 32'h0);
  write_ok(REG_OUTPUT_STALLS, 32'h0);
  set_ready(0, 0, 100);
  send_tile(class_tiles[0][0]);
  repeat (66000) send_loose_beat();
  while (beat_queue.size() > 0 || have_current) @(posedge clk);
  read_ok(REG_FRAMING_ERRORS, value);
  if (value < 32'h0001_0000) fail($sformatf("FRAMING_ERRORS reads %0d after 66000 loose beats", value));
  read_ok(REG_OUTPUT_STALLS, value);
  if (value < 32'h0001_0000) fail($sformatf("OUTPUT_STALLS reads %0d after a sector waited 66000 cycles", value));
  set_ready(100, 100, 100);
  quiesce();
  check_registers();
endtask

static task test_ahb();
  logic [31:0] value;
  logic [31:0] saved [COUNTERS];
  bit          error;
  logic [11:0] unmapped [$];
  ahb_xfer_t   batch [$];

  unmapped = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
  for (int i = 0; i < 6; i++) unmapped.push_back(12'h028 + 12'(4 * random_range(0, 1000)));

  // Reset values and the unmapped space
  check_reset_values();
  foreach (unmapped[i]) read_ok(unmapped[i], value);
  foreach (unmapped[i]) write_ok(unmapped[i], 32'hffff_ffff);
  write_ok(REG_STATUS, 32'hffff_ffff);
  check_registers();
  foreach (unmapped[i]) read_ok(unmapped[i], value);

  // CTRL
  write_ok(REG_CTRL, 32'h0);
  read_ok(REG_CTRL, value);
  write_ok(REG_CTRL, 32'hffff_ffff);
  read_ok(REG_CTRL, value);
  write_ok(REG_CTRL, 32'hffff_fffe);
  read_ok(REG_CTRL, value);
  write_ok(REG_CTRL, 32'h0000_0001);
  read_ok(REG_CTRL, value);

  // Counting held off, then counting
  write_ok(REG_CTRL, 32'h0);
  short_traffic(24);
  check_registers();
  for (int i = 0; i < COUNTERS; i++) begin
    read_ok(counter_addr(i), value);
    if (value != 0) fail($sformatf("%s counted to %0d with count_enable clear", reg_name(counter_addr(i)), value));
  end
  write_ok(REG_CTRL, 32'h1);
  short_traffic(24);
  check_registers();
  expect_counters_nonzero("after traffic with count_enable set");
  credit_check(0);
  read_ok(REG_INPUT_STALLS, value);
  if (value == 0) fail("INPUT_STALLS is 0 after the input stalled");

  // Clear by write, one counter at a time
  for (int i = 0; i < COUNTERS; i++) begin
    write_ok(counter_addr(i), random32());
    read_ok(counter_addr(i), value);
    if (value != 0) fail($sformatf("%s reads %0d after a clearing write", reg_name(counter_addr(i)), value));
    check_registers();
  end

  same_cycle_clear();

  // Wrong size or alignment: ERROR and no effect
  short_traffic(8);
  for (int i = 0; i < COUNTERS; i++) read_ok(counter_addr(i), saved[i]);
  for (int size = 0; size < 8; size++) begin
    if (size == HSIZE_WORD) continue;
    batch.delete();
    batch.push_back(transfer(1, 1, REG_CTRL, 32'h0, 3'(size)));
    batch.push_back(transfer(1, 1, counter_addr(random_range(0, COUNTERS - 1)), 32'h0, 3'(size)));
    batch.push_back(transfer(1, 0, REG_STATUS, 32'h0, 3'(size)));
    batch.push_back(transfer(1, 1, 12'h0A0, 32'h0, 3'(size)));
    run_batch(batch);
  end
  for (int offset = 1; offset < 4; offset++) begin
    batch.delete();
    batch.push_back(transfer(1, 1, REG_CTRL + 12'(offset), 32'h0));
    batch.push_back(transfer(1, 1, counter_addr(random_range(0, COUNTERS - 1)) + 12'(offset), 32'h0));
    batch.push_back(transfer(1, 0, REG_TILES_IN + 12'(offset), 32'h0));
    batch.push_back(transfer(1, 0, 12'h301 + 12'(offset - 1), 32'h0));
    run_batch(batch);
  end
  read_ok(REG_CTRL, value);
  if (value != 1) fail("CTRL changed by a transfer that got ERROR");
  for (int i = 0; i < COUNTERS; i++) begin
    read_ok(counter_addr(i), value);
    if (value != saved[i])
      fail($sformatf("%s changed from %0d to %0d by transfers that got ERROR", reg_name(counter_addr(i)), saved[i], value));
  end

  // Back-to-back pipelined transfers, with ERROR among them
  batch.delete();
  for (int i = 0; i < 40; i++) begin
    int choice;
    choice = random_range(0, 9);
    case (choice)
      0: batch.push_back(transfer(1, 1, REG_CTRL, random32()));
      1: batch.push_back(transfer(1, 0, REG_CTRL, 0));
      2: batch.push_back(transfer(1, 0, REG_STATUS, 0));
      3: batch.push_back(transfer(1, 1, counter_addr(random_range(0, COUNTERS - 1)), random32()));
      4: batch.push_back(transfer(1, 1, REG_CTRL, 32'h0, 3'b000));
      5: batch.push_back(transfer(1, 0, REG_TILES_IN + 12'h2, 0));
      6: batch.push_back(transfer(1, 0, unmapped[random_range(0, unmapped.size() - 1)], 0));
      default: batch.push_back(transfer(1, 0, counter_addr(random_range(0, COUNTERS - 1)), 0));
    endcase
  end
  run_batch(batch);

  // Another slave's transfers and wait states, bursts and BUSY
  batch.delete();
  write_ok(REG_CTRL, 32'h1);
  for (int i = 0; i < 30; i++) begin
    ahb_xfer_t x;
    if (chance(40)) begin
      x = transfer(0, chance(50), REG_CTRL, 32'h0);
      x.other_waits = random_range(0, 3);
    end else begin
      x = transfer(1, 0, counter_addr(random_range(0, COUNTERS - 1)), 0);
      x.idle_before = random_range(0, 2);
    end
    batch.push_back(x);
  end
  batch.push_back(transfer(1, 0, REG_CTRL, 0, HSIZE_WORD, HTRANS_NONSEQ, HBURST_INCR4));
  batch.push_back(transfer(1, 0, REG_STATUS, 0, HSIZE_WORD, HTRANS_SEQ, HBURST_INCR4));
  batch.push_back(transfer(1, 0, REG_FRAMING_ERRORS, 0, HSIZE_WORD, HTRANS_SEQ, HBURST_INCR4));
  batch.push_back(transfer(1, 0, REG_TILES_IN, 0, HSIZE_WORD, HTRANS_SEQ, HBURST_INCR4));
  batch.push_back(transfer(1, 1, 12'h040, 32'h5, HSIZE_WORD, HTRANS_NONSEQ, HBURST_INCR));
  batch.push_back(transfer(1, 0, 12'h044, 0, HSIZE_WORD, HTRANS_BUSY, HBURST_INCR));
  batch.push_back(transfer(1, 1, 12'h044, 32'h5, HSIZE_WORD, HTRANS_SEQ, HBURST_INCR));
  batch.push_back(transfer(1, 0, REG_CTRL, 0, HSIZE_WORD, HTRANS_BUSY, HBURST_INCR));
  batch.push_back(transfer(1, 0, REG_CTRL, 0));
  run_batch(batch);
  read_ok(REG_CTRL, value);
  if (value != 1) fail("CTRL changed by a write to another slave");

  // Reads while events happen
  begin
    bit done;
    done = 0;
    fork
      begin
        set_ready(60, 60, 60);
        send_random_tiles(120, 20, 2);
        drain();
        done = 1;
      end
      while (!done) begin
        bit read_error;
        reg_read(chance(20) ? REG_STATUS : counter_addr(random_range(0, COUNTERS - 1)), value, read_error);
        if (read_error) fail("AHB read got ERROR during traffic");
      end
    join
  end
  set_ready(100, 100, 100);

  long_count();
endtask

// ---------------------------------------------------------------------
// Core reset
// ---------------------------------------------------------------------
// AHB accesses around a core reset: one that the hclk side must already see
// in reset, then a write in the first hclk cycle after the core comes out of
// reset, and reads on every hclk cycle from the rise of rst_n until one is
// answered OKAY.
static task ahb_around_reset(int record, int length, bit first_cycle);
  int      index;
  bit      seen_okay;
  realtime target;

  while (record >= resets) @(posedge clk);
  if (!first_cycle) begin
    while (fall_edge[record][5] == NEVER) @(posedge clk);
    push_at(u_ahb.word(1, REG_CTRL, 32'h0), fall_edge[record][5] + 3.0 * HCLK_PERIOD + 0.1, index);
    ahb_wait(index);
    check_transfer(index);
    index = u_ahb.push(u_ahb.word(0, REG_TILES_IN, 0));
    ahb_wait(index);
    check_transfer(index);
  end else begin
    // First hclk edge after the third clk edge after the rise of rst_n
    target = clk_edge_after(reset_fall[record] + real'(length) * clk_period, 3);
    push_at(u_ahb.word(1, REG_CTRL, 32'h0), target, index);
    ahb_wait(index);
    check_transfer(index);
  end

  seen_okay = 0;
  for (int i = 0; i < 10; i++) begin
    index = u_ahb.push(u_ahb.word(0, REG_CTRL, 0));
    ahb_wait(index);
    check_transfer(index);
    if (u_ahb.log_entry[index].error && seen_okay) fail("AHB ERROR after an OKAY once the core left reset");
    if (!u_ahb.log_entry[index].error) seen_okay = 1;
  end
  if (!seen_okay) fail("AHB still answers ERROR well after the core reset");
  write_ok(REG_CTRL, 32'h1);
endtask

static function bit sector_output_in_progress();
  for (int p = 0; p < 8; p++)
    if (u_sb.pipe_queue[p].size() > 0 && u_sb.pipe_queue[p][0].next_index > 0 &&
        u_sb.pipe_queue[p][0].next_index < u_sb.pipe_queue[p][0].sectors - 1) return 1;
  return 0;
endfunction

static task test_core_reset();
  for (int kind = 0; kind < 8; kind++) begin
    int record;
    int length;
    bit sending;
    quiesce();
    check_registers();
    set_ready(85, 85, 85);
    sending = 1;
    fork
      begin
        if (kind != 5) begin
          if (kind == 4) for (int i = 0; i < 30; i++) send_tile(pick(class_tiles[chance(50) ? 9 : 7]), 10, 2);
          else send_random_tiles(90, 15, 2);
        end
        sending = 0;
      end
    join_none

    // Trigger
    case (kind)
      0, 1, 2, 3: begin
        repeat (random_range(60, 200)) @(posedge clk);
        while (!(have_current && frag_valid && current_beat.tile >= 0 && current_beat.beat == kind)) @(posedge clk);
      end
      4: begin
        set_ready(100, 100, 100);
        repeat (80) @(posedge clk);
        while (!sector_output_in_progress()) @(posedge clk);
      end
      5: repeat (50) @(posedge clk);
      default: repeat (random_range(100, 400)) @(posedge clk);
    endcase

    record = resets;
    length = kind == 7 ? random_range(17, 40) : 16;
    fork
      core_reset(length);
      ahb_around_reset(record, length, kind % 2 == 1);
    join
    wait_core_ready();
    while (sending) @(posedge clk);
    set_ready(100, 100, 100);
    quiesce();
    check_registers();
  end
endtask

// ---------------------------------------------------------------------
// Fabric reset
// ---------------------------------------------------------------------
static task read_all(output logic [31:0] values [COUNTERS + 2]);
  read_ok(REG_CTRL, values[0]);
  read_ok(REG_STATUS, values[1]);
  for (int i = 0; i < COUNTERS; i++) read_ok(counter_addr(i), values[i + 2]);
endtask

static task test_fabric_reset();
  logic [31:0] snapshot [COUNTERS + 2];
  logic [31:0] after [COUNTERS + 2];
  logic [31:0] value;

  // Fabric reset alone in mid-traffic
  begin
    bit done;
    done = 0;
    set_ready(80, 80, 80);
    fork
      begin
        send_random_tiles(160, 15, 2);
        drain();
        done = 1;
      end
      begin
        for (int i = 0; i < 3; i++) begin
          repeat (random_range(20, 60)) @(posedge hclk);
          void'(u_ahb.push(u_ahb.word(0, counter_addr(random_range(0, COUNTERS - 1)), 0)));
          repeat (random_range(0, 6)) @(posedge hclk);
          bus_reset(8);
          repeat (random_range(0, 3)) @(posedge hclk);
          read_ok(REG_TILES_IN, value);
        end
        while (!done) begin
          bit read_error;
          reg_read(counter_addr(random_range(0, COUNTERS - 1)), value, read_error);
          if (read_error) fail("AHB read got ERROR after a fabric reset");
        end
      end
    join
  end
  set_ready(100, 100, 100);
  quiesce();
  check_registers();

  // Fabric reset on each hclk cycle of a transfer in flight
  for (int kind = 0; kind < 3; kind++) begin
    for (int d = -1; d <= 11; d++) begin
      int          index;
      int          probe;
      int          target;
      logic [11:0] addr;
      logic [31:0] old_value;
      bit          write;

      write  = kind != 2;
      addr   = kind == 1 ? REG_TILES_IN : REG_CTRL;
      target = kind == 1 ? 2 + CNT_TILES_IN : 0;
      if (kind == 1) begin
        read_ok(REG_TILES_IN, value);
        if (value == 0) short_traffic(4);
      end
      if (kind == 2) write_ok(REG_CTRL, 32'h0);
      repeat (4) @(posedge hclk);
      read_all(snapshot);
      old_value = snapshot[target];

      @(negedge hclk);
      index = u_ahb.push(u_ahb.word(write, addr, 32'hffff_fffe));
      repeat (d + 1) @(negedge hclk);
      probe = -1;
      u_ahb.start_bus_reset(8);
      probe = u_ahb.push(u_ahb.word(0, addr, 0));
      ahb_wait(probe);
      ahb_wait(index);

      // The read in the first cycle after the reset
      if (u_ahb.log_entry[probe].error) fail("AHB read in the first hclk cycle after a fabric reset got ERROR");
      value = u_ahb.log_entry[probe].rdata;
      if (write && value != old_value && value != 32'h0)
        fail($sformatf("%s reads 0x%08h after a fabric reset cut its write, old value 0x%08h",
                       reg_name(addr), value, old_value));
      if (!write && value != old_value)
        fail($sformatf("%s reads 0x%08h after a fabric reset cut a read, expected 0x%08h", reg_name(addr), value, old_value));
      if (!u_ahb.log_entry[index].aborted && !u_ahb.log_entry[index].error && write && value != 32'h0)
        fail($sformatf("%s write completed OKAY before the fabric reset but reads 0x%08h", reg_name(addr), value));

      // Settle the models on what the design chose, then look at every register
      if (kind == 0) begin
        ctrl_value    = value[0];
        ctrl_previous = value[0];
        count_enable_model = value[0];
        for (int i = 0; i < COUNTERS; i++) begin
          frozen_lo[i] = ev_total[i];
          frozen_hi[i] = ev_total[i];
        end
      end
      if (kind == 1) settle_counter_model(CNT_TILES_IN, value);
      read_all(after);
      for (int i = 0; i < COUNTERS + 2; i++) begin
        logic [31:0] expected;
        expected = (i == target) ? value : snapshot[i];
        if (after[i] != expected)
          fail($sformatf("register %0d reads 0x%08h after a fabric reset at cycle %0d of a transfer to %s, expected 0x%08h",
                         i, after[i], d, reg_name(addr), expected));
      end
      if (kind != 1) write_ok(REG_CTRL, 32'h1);
    end
  end

  // Write and read in the first hclk cycle after the reset
  for (int i = 0; i < 2; i++) begin
    int w;
    int r;
    u_ahb.start_bus_reset(8);
    w = u_ahb.push(u_ahb.word(1, REG_CTRL, i == 0 ? 32'h0 : 32'h1));
    r = u_ahb.push(u_ahb.word(0, REG_CTRL, 0));
    ahb_wait(r);
    if (u_ahb.log_entry[w].error || u_ahb.log_entry[r].error)
      fail("AHB transfer in the first hclk cycle after a fabric reset got ERROR");
    if (u_ahb.log_entry[r].rdata != (i == 0 ? 0 : 1))
      fail($sformatf("CTRL reads %0d after a write in the first hclk cycle after a fabric reset", u_ahb.log_entry[r].rdata));
    check_transfer(w);
    check_transfer(r);
  end
  read_ok(REG_CTRL, value);
endtask

// ---------------------------------------------------------------------
// Both resets
// ---------------------------------------------------------------------
static task test_both_resets();
  // Power-up applied both resets together at their minimum lengths
  check_reset_values();
  set_ready(80, 80, 80);
  send_random_tiles(60, 10, 2);
  set_ready(100, 100, 100);
  quiesce();
  check_registers();

  for (int kind = 0; kind < 4; kind++) begin
    bit sending;
    sending = 1;
    set_ready(85, 85, 85);
    fork
      begin
        send_random_tiles(60, 10, 2);
        sending = 0;
      end
    join_none
    repeat (random_range(100, 250)) @(posedge clk);
    void'(u_ahb.push(u_ahb.word(0, REG_TILES_IN, 0)));
    repeat (random_range(0, 4)) @(posedge hclk);
    case (kind)
      0: fork
           core_reset(16);
           begin #(3.0); bus_reset(8); end
         join
      1: fork
           bus_reset(8);
           begin #(4.0); core_reset(16); end
         join
      2: fork
           bus_reset(8);
           core_reset(16);
         join
      default: fork
           core_reset(16);
           begin #(12.0); bus_reset(8); end
         join
    endcase
    wait_core_ready();
    check_reset_values_after_core_reset();
    while (sending) @(posedge clk);
    set_ready(100, 100, 100);
    quiesce();
    check_registers();
  end
endtask

static task check_reset_values_after_core_reset();
  logic [31:0] value;
  read_ok(REG_CTRL, value);
  if (value != 32'h1) fail($sformatf("CTRL reads 0x%08h after a core reset", value));
endtask

// ---------------------------------------------------------------------
// Core reset against AHB transfers in flight
// ---------------------------------------------------------------------
static task test_crossing_reset();
  logic [31:0] value;

  for (int kind = 0; kind < 2; kind++) begin
    for (int d = -2; d <= 10; d++) begin
      int      index;
      int      record;
      bit      write;
      realtime fall;
      write = kind == 1;
      wait_core_ready();
      repeat (random_range(0, 5)) @(posedge clk);
      #(real'(random_range(0, 99)) * 0.01 * HCLK_PERIOD);
      if (!write) write_ok(REG_CTRL, 32'h0);

      @(negedge hclk);
      index = u_ahb.push(u_ahb.word(write, REG_CTRL, 32'h0));
      fall = $realtime + 1.5 * HCLK_PERIOD + real'(d) * HCLK_PERIOD + real'(random_range(1, 99)) * 0.01 * HCLK_PERIOD;
      record = resets;
      reset_busy = 1;
      fork
        core_reset_at(fall, 16);
      join_none
      ahb_wait(index);
      check_transfer(index);
      if (!write && !u_ahb.log_entry[index].error && u_ahb.log_entry[index].rdata != 0)
        fail($sformatf("CTRL read in flight at a core reset %0d hclk cycles after it started returned %0d, its value before the reset was 0",
                       d, u_ahb.log_entry[index].rdata));
      while (reset_busy) @(posedge clk);
      wait_core_ready();
      read_ok(REG_CTRL, value);
      if (value != 1) fail($sformatf("CTRL reads %0d after a core reset that cut a %s", value, write ? "write" : "read"));
    end
  end

  // A write whose address phase follows the fall of rst_n before the hclk side can see it
  for (int i = 0; i < 4; i++) begin
    int      index;
    int      record;
    realtime fall;
    realtime edge4;
    realtime accept;
    wait_core_ready();
    repeat (random_range(0, 5)) @(posedge clk);
    fall = off_edge($realtime + 10.0 + real'(random_range(0, 99)) * 0.01 * clk_period);
    edge4 = clk_edge_after(fall, 4);
    accept = hclk_edge_at_or_after(edge4 + 0.05);
    record = resets;
    reset_busy = 1;
    fork
      core_reset_at(fall, 16);
    join_none
    wait_until(accept - 1.5 * HCLK_PERIOD - 0.3);
    push_at(u_ahb.word(1, REG_CTRL, 32'h0), accept, index);
    ahb_wait(index);
    if (u_ahb.log_entry[index].t_accept < fall)
      fail("bench: the write's address phase came before the fall of rst_n");
    if (!u_ahb.log_entry[index].error)
      fail($sformatf("AHB write accepted %0.3f ns after rst_n fell got OKAY, the core was in reset when it arrived",
                     u_ahb.log_entry[index].t_accept - fall));
    check_transfer(index);
    while (reset_busy) @(posedge clk);
    wait_core_ready();
    read_ok(REG_CTRL, value);
    if (value != 1) fail("CTRL changed by a write that arrived during a core reset");
  end
endtask

// ---------------------------------------------------------------------
// Framing
// ---------------------------------------------------------------------
static task expect_busy_pipes(logic [7:0] busy, string when);
  logic [31:0] value;
  logic [7:0]  expected;
  read_ok(REG_STATUS, value);
  expected = 8'((1 << pipes) - 1) & ~busy;
  if (value[15:8] != expected)
    fail($sformatf("STATUS idle bits 0x%02h %s, expected 0x%02h", value[15:8], when, expected));
endtask

static task test_framing();
  // Beats not marked first at a tile boundary
  quiesce();
  set_ready(100, 100, 100);
  send_loose_beat();
  send_tile(pick_any());
  send_loose_beat();
  send_loose_beat();
  send_tile(pick_any());
  send_tile(pick_any());
  send_loose_beat();
  quiesce();
  check_registers();

  // A first beat after one, two or three beats of a tile
  for (int k = 1; k <= 3; k++) begin
    int     pipe;
    longint count_before;
    quiesce();
    set_ready(0, 0, 100);
    pipe = dist_rr;
    count_before = tiles_accepted;
    send_tile(pick_any(), 0, 1, k);
    send_tile(pick_any());
    while (!(tiles_accepted > count_before)) @(posedge clk);
    repeat (15) @(posedge clk);
    expect_busy_pipes(8'(1) << pipe, $sformatf("after a tile cut at beat %0d", k));
    count_before = tiles_accepted;
    send_tile(pick_any());
    while (!(tiles_accepted > count_before)) @(posedge clk);
    repeat (15) @(posedge clk);
    expect_busy_pipes((8'(1) << pipe) | (8'(1) << ((pipe + 1) % pipes)), "after the tile that follows a cut");
    set_ready(100, 100, 100);
    quiesce();
    check_registers();
  end

  // Cuts of cuts, with gaps and the channels busy
  set_ready(70, 70, 70);
  for (int i = 0; i < 30; i++) begin
    if (chance(30)) send_loose_beat();
    if (chance(50)) send_tile(pick_any(), 20, 2, random_range(1, 3));
    if (chance(30)) send_tile(pick_any(), 20, 2, random_range(1, 3));
    send_tile(pick_any(), 20, 2);
  end
  set_ready(100, 100, 100);
  quiesce();
  check_registers();

  // Forty cuts in one slot of one pipe, then no credit may be missing
  for (int i = 0; i < 40; i++) send_tile(pick_any(), 0, 1, random_range(1, 3));
  send_tile(pick_any());
  quiesce();
  check_registers();
  credit_check(1);
endtask

// ---------------------------------------------------------------------
// Channel choice and tag order
// ---------------------------------------------------------------------
static task test_channels();
  int multi [$];
  foreach (class_tiles[5][i]) if (sectors_of(class_tiles[5][i]) >= 2) multi.push_back(class_tiles[5][i]);

  for (int rep = 0; rep < 2 * pipes; rep++) begin
    int     pipe;
    int     first_id;
    int     channel;
    longint count_before;
    quiesce();
    set_ready(0, 0, 100);
    pipe = dist_rr;
    count_before = tiles_accepted;
    send_tile(rep % 2 == 0 ? pick(small_tiles) : pick(multi));
    while (!(tiles_accepted > count_before)) @(posedge clk);
    first_id = last_tile_id;
    while (u_sb.first_offer[first_id] < 0) @(posedge clk);
    @(negedge clk);
    channel = (sec0_valid && sec0_id == first_id) ? 0 : 1;

    // Its channel stays blocked while the other one runs
    low_until[channel] = cycle + 300;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    for (int i = 0; i < 3 * pipes; i++) send_tile(i % 2 == 0 ? pick(small_tiles) : pick(multi));
    drain();
    if (pipe != 0 && u_sb.tiles_done == 0) fail("bench: nothing delivered");
  end

  // Several pipes' first sectors waiting, both channels freed together
  for (int rep = 0; rep < 4; rep++) begin
    quiesce();
    set_ready(0, 0, 100);
    for (int i = 0; i < 2 * pipes; i++) send_tile(rep % 2 == 0 ? pick(small_tiles) : pick(multi));
    repeat (120) @(posedge clk);
    set_ready(100, 100, 100);
    drain();
  end

  // Alternating channels
  quiesce();
  set_ready(50, 50, 100);
  send_random_tiles(200, 0, 1);
  set_ready(100, 100, 100);
  drain();
endtask

// ---------------------------------------------------------------------
// Random traffic
// ---------------------------------------------------------------------
// Every case tile through every pipe. Pass k starts k pipes after the first
// pass, so tile t goes to pipe t + k after the first pass's pipe.
static task every_pipe();
  int sent;
  quiesce();
  set_ready(100, 100, 100);
  sent = 0;
  for (int pass = 0; pass < pipes; pass++) begin
    while (sent % pipes != pass) begin
      send_tile(pick(small_tiles));
      sent++;
    end
    for (int t = 0; t < CASE_TILES; t++) begin
      send_tile(t);
      sent++;
    end
  end
  drain();
endtask

static task test_random();
  bit          done;
  logic [31:0] value;
  every_pipe();
  done = 0;
  fork
    begin
      send_random_tiles(1500, 25, 4);
      drain();
      done = 1;
    end
    while (!done) begin
      int choice;
      repeat (random_range(50, 250)) @(posedge clk);
      choice = random_range(0, 4);
      case (choice)
        0: set_ready(100, 100, 100);
        1: set_ready(random_range(20, 100), random_range(20, 100), random_range(20, 100));
        2: low_until[random_range(0, 2)] = cycle + random_range(10, 200);
        default: set_ready(random_range(60, 100), random_range(60, 100), random_range(60, 100));
      endcase
    end
    while (!done) begin
      int  choice;
      bit  error;
      repeat (random_range(0, 10)) @(posedge hclk);
      choice = random_range(0, 19);
      if (choice == 0) reg_write(counter_addr(random_range(0, COUNTERS - 1)), random32(), error);
      else if (choice == 1) reg_read(12'h028 + 12'(4 * random_range(0, 100)), value, error);
      else if (choice < 5) reg_read(REG_STATUS, value, error);
      else reg_read(counter_addr(random_range(0, COUNTERS - 1)), value, error);
      if (error) fail("AHB transfer got ERROR during random traffic");
    end
  join
  set_ready(100, 100, 100);
endtask

// ---------------------------------------------------------------------
// Output ports seen cycle by cycle
// ---------------------------------------------------------------------
static function bit port_valid(int channel);
  case (channel)
    0:       return sec0_valid;
    1:       return sec1_valid;
    default: return tag_valid;
  endcase
endfunction

static function bit port_ready(int channel);
  case (channel)
    0:       return sec0_ready;
    1:       return sec1_ready;
    default: return tag_ready;
  endcase
endfunction

static function string port_name(int channel);
  case (channel)
    0:       return "sec0";
    1:       return "sec1";
    default: return "tag";
  endcase
endfunction

static function int tags_waiting();
  int count;
  count = 0;
  for (int p = 0; p < 8; p++) count += u_sb.tag_queue[p].size();
  return count;
endfunction

static task start_sender(int raw_percent);
  sender_stop = 0;
  sender_done = 0;
  fork
    begin
      while (!sender_stop) send_tile(chance(raw_percent) ? pick(raw_tiles) : pick_any());
      sender_done = 1;
    end
  join_none
endtask

static task stop_sender();
  sender_stop = 1;
  while (!sender_done) @(posedge clk);
endtask

// ---------------------------------------------------------------------
// Ready against a changing head
// ---------------------------------------------------------------------
// ready_head: ready at all three output ports falls in the cycle in which a new head shows, toggles, and holds off
//
// Each port steps through four patterns, from its own random start, for 60 to
// 160 cycles each, and decides its ready at the falling edge from what it shows:
//   0  ready falls for 1 to 6 cycles after each transfer
//   1  ready toggles every cycle
//   2  ready low for 5 to 20 cycles, then high for 1 to 4
//   3  ready high
// The scoreboard checks the hold rule in every cycle. The counts below make
// sure the patterns met the cases they are for: a transfer followed at once by
// a new head with ready low, and a head waiting 8 cycles or more, by which time
// the port's output buffer has filled behind it if there was anything to fill it.
static task test_ready_head();
  int     pattern [3];
  int     left [3];
  bit     taken [3];
  int     low_run [3];
  int     head_drops [3];
  int     long_holds [3];
  int     toggles [3];
  int     first_pattern [3];
  int     phase;
  int     phase_left;
  bit     sending;
  longint start;

  quiesce();
  for (int c = 0; c < 3; c++) begin
    pattern[c]    = 3;
    left[c]       = 0;
    taken[c]      = 0;
    low_run[c]    = 0;
    head_drops[c] = 0;
    long_holds[c] = 0;
    toggles[c]    = 0;
    first_pattern[c] = random_range(0, 3);
  end
  ready_force = '{1, 1, 1};

  sending = 1;
  fork
    begin
      for (int i = 0; i < 240; i++) send_tile(chance(30) ? pick(raw_tiles) : pick_any());
      sending = 0;
    end
  join_none

  phase = 0;
  phase_left = 0;
  start = cycle;
  while (sending || beat_queue.size() > 0 || have_current || u_sb.outstanding() > 0) begin
    @(negedge clk);
    if (cycle - start > 30000)
      fail($sformatf("ready_head: tiles not delivered after 30000 cycles; outstanding:%s", u_sb.summary()));
    if (phase_left == 0) begin
      phase_left = random_range(60, 160);
      for (int c = 0; c < 3; c++) begin
        pattern[c] = (first_pattern[c] + phase) % 4;
        left[c]    = 0;
      end
      phase++;
    end
    phase_left--;

    for (int c = 0; c < 3; c++) begin
      bit valid;
      bit ready;
      bit next;
      valid = port_valid(c);
      ready = port_ready(c);
      if (taken[c] && valid && !ready) head_drops[c]++;
      low_run[c] = (valid && !ready) ? low_run[c] + 1 : 0;
      if (low_run[c] == 8) long_holds[c]++;
      taken[c] = valid && ready;

      case (pattern[c])
        0: begin
          if (left[c] > 0) begin
            next = 0;
            left[c]--;
          end else if (valid && ready) begin
            next = 0;
            left[c] = random_range(0, 5);
          end else begin
            next = 1;
          end
        end
        1: next = !ready;
        2: begin
          if (left[c] > 0) begin
            next = ready;
            left[c]--;
          end else begin
            next = !ready;
            left[c] = next ? random_range(0, 3) : random_range(4, 19);
          end
        end
        default: next = 1;
      endcase
      if (next != ready) toggles[c]++;
      ready_force[c] = int'(next);
    end
  end
  set_ready(100, 100, 100);

  for (int c = 0; c < 3; c++) begin
    $display("ready_head %s: %0d new heads with ready low, %0d holds of 8 cycles or more, %0d ready changes",
             port_name(c), head_drops[c], long_holds[c], toggles[c]);
    if (head_drops[c] < 20)
      fail($sformatf("ready_head: ready fell as a new head showed on %s only %0d times", port_name(c), head_drops[c]));
    if (long_holds[c] < 5)
      fail($sformatf("ready_head: a head waited 8 cycles on %s only %0d times", port_name(c), long_holds[c]));
  end
endtask

// ---------------------------------------------------------------------
// Every output held
// ---------------------------------------------------------------------
// full_stall: both sector channels and the tag port held until the input stalls on credits, then freed in six orders
static task wait_input_stall(string when);
  longint start;
  start = cycle;
  boundary_stall = 0;
  while (!boundary_stall) begin
    @(posedge clk);
    if (cycle - start > 5000) fail($sformatf("input never stalled %s", when));
  end
  if (boundary_stall_outstanding < 16)
    fail($sformatf("input stalled %s at pipe %0d holding %0d tiles, it has 16 credits", when,
                   boundary_stall_pipe, boundary_stall_outstanding));
endtask

// The input must take no more tiles once the pipes are full, since nothing
// leaves the block to free a slot.
static task wait_input_settled(int cycles, string when);
  longint start;
  int     run;
  start = cycle;
  run = 0;
  while (run < cycles) begin
    @(negedge clk);
    run = (frag_valid && !frag_ready) ? run + 1 : 0;
    if (cycle - start > 4000) fail($sformatf("input kept taking tiles %s", when));
  end
endtask

static task wait_input_resumes(string when);
  longint start;
  start = cycle;
  while (!(frag_valid && frag_ready)) begin
    @(negedge clk);
    if (cycle - start > 1000) fail($sformatf("input still stalled 1000 cycles %s", when));
  end
endtask

static task full_stall_round(int order);
  int          release_order [3];
  logic [31:0] value;

  quiesce();
  set_ready(100, 100, 100);
  ready_force = '{0, 0, 0};
  start_sender(50);
  wait_input_stall("with both sector channels and the tag port held");
  wait_input_settled(200, "with every output held");
  $display("full_stall order %0d: input stalled at pipe %0d holding %0d tiles, %0d tiles inside once settled",
           order, boundary_stall_pipe, boundary_stall_outstanding, u_sb.outstanding());
  @(negedge clk);
  if (!sec0_valid || !sec1_valid)
    fail($sformatf("every output held: sec0_valid %0d, sec1_valid %0d, both channels should hold sectors",
                   sec0_valid, sec1_valid));
  read_ok(REG_INPUT_STALLS, value);
  read_ok(REG_OUTPUT_STALLS, value);
  read_ok(REG_STATUS, value);

  // Release
  case (order)
    0:       release_order = '{0, 1, 2};
    1:       release_order = '{1, 0, 2};
    2:       release_order = '{2, 0, 1};
    3:       release_order = '{2, 1, 0};
    default: release_order = '{0, 1, 2};
  endcase
  if (order == 4) begin
    ready_force = '{-1, -1, -1};
  end else begin
    for (int k = 0; k < 3; k++) begin
      ready_force[release_order[k]] = (order == 5 && release_order[k] != 2) ? 2 : -1;
      if (k < 2) repeat (random_range(40, 200)) @(posedge clk);
    end
  end
  wait_input_resumes($sformatf("after the outputs were freed in order %0d", order));

  repeat (random_range(50, 150)) @(posedge clk);
  stop_sender();
  drain();
endtask

// With only the tag port held, tiles leave as sectors until the pipes run out
// of tag credits and buffer entries, and then the input stalls the same way.
static task tag_stall_round();
  quiesce();
  set_ready(100, 100, 100);
  ready_force[2] = 0;
  start_sender(50);
  wait_input_stall("with the tag port held");
  wait_input_settled(200, "with the tag port held");
  @(negedge clk);
  if (!tag_valid) fail("tag port held until the input stalled, but no tag is offered");
  ready_force[2] = -1;
  wait_input_resumes("after the tag port was freed");
  repeat (100) @(posedge clk);
  stop_sender();
  drain();
endtask

static task test_full_stall();
  for (int order = 0; order < 6; order++) full_stall_round(order);
  tag_stall_round();
endtask

// ---------------------------------------------------------------------
// Last and first sectors in one cycle
// ---------------------------------------------------------------------
// tag_last_first: one tile's last sector and another's first taken in the same cycle, on opposite channels or both last
//
// Both sector channels are held, and each is let through one sector at a time
// until the heads form the wanted pair, which is then taken in one cycle:
//   0  a last sector on channel 0 and a first sector of another pipe on channel 1
//   1  the same with the channels swapped
//   2  last sectors on both channels, so two tags become eligible together
// When the pipe of the last sector has its next tile in the block, that tile
// must follow on the same channel or wait until two cycles after the transfer
// (the scoreboard checks this), and its tag must follow the first tag.
// The tag port runs high, toggling and held in turn. While it stays high, a
// tag whose last sector was taken with no other tag waiting must be offered
// within 64 cycles. The tag channel takes one tag a cycle by round robin, so
// only one tag of each other pipe can get ahead of it. Behind older tags of
// its own pipe a tag may wait far longer, and then it is not timed.
static task test_tag_last_first();
  int     multi [$];
  int     events [5];
  int     want;
  int     want_age;
  int     stuck;
  int     tag_mode;
  int     tag_left;
  longint tag_high_since;
  bit     fired;
  int     follow_id;
  int     follow_channel;
  bit     timed [256];
  longint start;

  foreach (class_tiles[5][i]) if (sectors_of(class_tiles[5][i]) >= 2) multi.push_back(class_tiles[5][i]);
  for (int i = 0; i < 5; i++) events[i] = 0;
  for (int i = 0; i < 256; i++) timed[i] = 0;

  quiesce();
  set_ready(100, 100, 100);
  ready_force = '{0, 0, 1};
  sender_stop = 0;
  sender_done = 0;
  fork
    begin
      while (!sender_stop) send_tile(chance(50) ? pick(small_tiles) : chance(80) ? pick(multi) : pick(raw_tiles));
      sender_done = 1;
    end
  join_none

  fired = 0;
  want = 0;
  want_age = 0;
  stuck = 0;
  tag_mode = 0;
  tag_left = 200;
  tag_high_since = cycle;
  follow_id = -1;
  follow_channel = 0;
  start = cycle;
  while (!(events[0] >= 40 && events[1] >= 40 && events[2] >= 40 && events[3] >= 40 && events[4] >= 10)) begin
    bit         valid [2];
    bit         last [2];
    logic [3:0] index [2];
    int         id [2];
    int         pipe [2];
    bit         go [2];
    bit         match;
    int         a;
    int         b;

    @(negedge clk);
    if (cycle - start > 60000)
      fail($sformatf("tag_last_first: pairs taken after 60000 cycles: %0d, %0d, %0d, %0d with a next tile waiting, %0d followed",
                     events[0], events[1], events[2], events[3], events[4]));

    // Tag port
    tag_left--;
    if (tag_left == 0) begin
      tag_mode = (tag_mode + 1) % 3;
      tag_left = tag_mode == 2 ? 120 : 200;
      ready_force[2] = tag_mode == 0 ? 1 : tag_mode == 1 ? 2 : 0;
      if (tag_mode == 0) tag_high_since = cycle + 1;
    end
    begin
      int fresh;
      fresh = 0;
      for (int p = 0; p < pipes; p++)
        foreach (u_sb.tag_queue[p][i]) if (u_sb.tag_queue[p][i].last_cycle == cycle) fresh++;
      for (int p = 0; p < pipes; p++)
        foreach (u_sb.tag_queue[p][i])
          if (u_sb.tag_queue[p][i].last_cycle == cycle) timed[u_sb.tag_queue[p][i].id] = tags_waiting() == fresh;
    end
    if (tag_mode == 0) begin
      for (int p = 0; p < pipes; p++) begin
        if (u_sb.tag_queue[p].size() > 0 && timed[u_sb.tag_queue[p][0].id] &&
            u_sb.tag_queue[p][0].last_cycle >= tag_high_since && cycle - u_sb.tag_queue[p][0].last_cycle > 64)
          fail($sformatf("tag of ID %0d (pipe %0d) not offered %0d cycles after its last sector was taken, with tag_ready high",
                         u_sb.tag_queue[p][0].id, p, cycle - u_sb.tag_queue[p][0].last_cycle));
      end
    end

    // Heads
    valid[0] = sec0_valid; last[0] = sec0_last; index[0] = sec0_index; id[0] = int'(sec0_id);
    valid[1] = sec1_valid; last[1] = sec1_last; index[1] = sec1_index; id[1] = int'(sec1_id);
    for (int c = 0; c < 2; c++) pipe[c] = valid[c] ? u_sb.find_head(id[c]) : -1;

    if (follow_id >= 0) begin
      for (int c = 0; c < 2; c++) begin
        if (valid[c] && id[c] == follow_id) begin
          if (c == follow_channel) events[4]++;
          follow_id = -1;
        end
      end
    end

    if (fired) begin
      ready_force[0] = 0;
      ready_force[1] = 0;
      fired = 0;
      continue;
    end

    want_age++;
    if (want_age > 400) begin
      want = (want + 1) % 3;
      want_age = 0;
    end
    a = want == 1 ? 1 : 0;
    b = 1 - a;
    if (want < 2) match = valid[a] && last[a] && valid[b] && index[b] == 0 && pipe[a] != pipe[b];
    else match = valid[0] && last[0] && valid[1] && last[1];

    if (match) begin
      ready_force[0] = 1;
      ready_force[1] = 1;
      fired = 1;
      events[want]++;
      if (want < 2 && u_sb.pipe_queue[pipe[a]].size() >= 2) begin
        events[3]++;
        follow_id = u_sb.pipe_queue[pipe[a]][1].id;
        follow_channel = a;
      end
      want = (want + 1) % 3;
      want_age = 0;
      stuck = 0;
    end else begin
      // Let one sector through on each channel whose head is not yet the one wanted
      if (want < 2) begin
        go[a] = valid[a] && !last[a];
        go[b] = valid[b] && !(index[b] == 0 && pipe[b] != pipe[a]);
      end else begin
        go[0] = valid[0] && !last[0];
        go[1] = valid[1] && !last[1];
      end
      if (go[0] || go[1]) begin
        stuck = 0;
      end else begin
        stuck++;
        if (stuck > 12) begin
          go[0] = valid[0];
          go[1] = valid[1];
          stuck = 0;
        end
      end
      ready_force[0] = int'(go[0]);
      ready_force[1] = int'(go[1]);
      fired = go[0] || go[1];
    end
  end

  $display("tag_last_first: %0d last on sec0 with first on sec1, %0d swapped, %0d last on both, %0d with the pipe's next tile waiting, %0d of those followed on the same channel",
           events[0], events[1], events[2], events[3], events[4]);
  ready_force = '{-1, -1, -1};
  stop_sender();
  drain();
endtask

// ---------------------------------------------------------------------
// Resets with the merge busy
// ---------------------------------------------------------------------
// merge_reset: core, fabric and both resets at their minimum lengths with sectors and tags held at the ports or moving
//
// Rounds:
//   0  core reset with every output held, ready high after it
//   1  core reset with every output held and ready toggling just before, toggling after
//   2  core reset in mid-tile with every ready toggling
//   3  fabric reset alone with traffic moving, twice
//   4  both resets with every output held, the input then left empty
//   5  both resets with every ready toggling
static function void withdraw_beats();
  if (have_current && current_beat.tile >= 0) u_sb.lose_id(current_beat.id);
  foreach (beat_queue[i]) if (beat_queue[i].tile >= 0) u_sb.lose_id(beat_queue[i].id);
  beat_queue.delete();
  have_current = 0;
endfunction

static task hold_outputs();
  longint start;
  start = cycle;
  ready_force = '{1, 1, 0};
  while (tags_waiting() < 6) begin
    @(negedge clk);
    if (cycle - start > 3000) fail("merge_reset: tags did not gather at the held tag port");
  end
  ready_force = '{0, 0, 0};
  while (!(sec0_valid && sec1_valid && tag_valid)) begin
    @(negedge clk);
    if (cycle - start > 6000)
      fail($sformatf("merge_reset: outputs held but sec0_valid %0d sec1_valid %0d tag_valid %0d", sec0_valid, sec1_valid, tag_valid));
  end
  repeat (40) @(negedge clk);
endtask

// Core reset of the minimum length, starting at a random point of a cycle.
// Outputs are checked against the interface's reset window at every falling
// edge, counted in rising edges since rst_n moved: low from the fourth edge
// after the fall until the third edge after the rise, and frag_ready high after
// the fourth. A beat offered then must be taken in that first cycle.
static task watched_core_reset(int after_force, bit need_beat, bit withdraw);
  realtime start;
  bit      offered_first;
  longint  accept_cycle;

  start = off_edge($realtime + clk_period * real'(random_range(5, 95)) / 100.0);
  fork
    begin
      wait_until(start);
      rst_n = 0;
      #(clk_period * 16.0);
      rst_n = 1;
    end
  join_none

  @(negedge clk);
  while (rst_n) @(negedge clk);
  while (!rst_n) begin
    if (since_fall >= 4 && (frag_ready || sec0_valid || sec1_valid || tag_valid))
      fail($sformatf("core reset: %0d clk edges after rst_n fell frag_ready %0d sec0_valid %0d sec1_valid %0d tag_valid %0d, all must be low",
                     since_fall, frag_ready, sec0_valid, sec1_valid, tag_valid));
    if (since_fall >= 5) begin
      if (withdraw) withdraw_beats();
      else if (sender_done && beat_queue.size() == 0 && !have_current) send_tile(pick_any());
      ready_force = '{after_force, after_force, after_force};
    end
    @(negedge clk);
  end

  offered_first = 0;
  accept_cycle = -1;
  while (since_rise <= 5) begin
    if (since_rise <= 3 && (frag_ready || sec0_valid || sec1_valid || tag_valid))
      fail($sformatf("core reset: %0d clk edges after rst_n rose frag_ready %0d sec0_valid %0d sec1_valid %0d tag_valid %0d, all must still be low",
                     since_rise, frag_ready, sec0_valid, sec1_valid, tag_valid));
    if (since_rise == 4) begin
      if (!frag_ready) fail("frag_ready still low 4 clk edges after rst_n rose");
      if (frag_valid) begin
        offered_first = 1;
        accept_cycle = cycle + 1;
      end else if (need_beat) begin
        fail("bench: no beat offered in the first cycle after the core reset");
      end
    end
    if (since_rise == 5 && offered_first && last_beat_cycle != accept_cycle)
      fail("the beat offered in the first cycle after the core reset was not taken in that cycle");
    @(negedge clk);
  end
endtask

// The core keeps running through a fabric reset: sectors and beats are taken
// while ahb_hresetn is low, the counters carry on (the counter model checks
// the reads), and a read in the first hclk cycle after the reset is answered.
static task fabric_reset_in_traffic();
  for (int i = 0; i < 2; i++) begin
    int          in_flight;
    int          first;
    longint      fall_cycle;
    longint      sectors_before;
    logic [31:0] value;

    if (i == 0) ready_force = '{2, 2, 2};
    else set_ready(70, 70, 70);
    repeat (random_range(100, 200)) @(posedge clk);
    in_flight = u_ahb.push(u_ahb.word(0, REG_TILES_IN, 0));
    repeat (random_range(1, 6)) @(posedge hclk);
    @(negedge hclk);
    u_ahb.start_bus_reset(8);
    first = u_ahb.push(u_ahb.word(0, REG_SECTORS_CH1, 0));

    while (ahb_hresetn) @(posedge clk);
    fall_cycle = cycle;
    sectors_before = u_sb.sectors_done;
    while (!ahb_hresetn) @(posedge clk);
    if (u_sb.sectors_done == sectors_before) fail("no sector was taken while ahb_hresetn was low");
    if (last_beat_cycle <= fall_cycle) fail("no beat was taken while ahb_hresetn was low");

    ahb_wait(first);
    if (u_ahb.log_entry[first].error) fail("AHB read in the first hclk cycle after a fabric reset got ERROR");
    check_transfer(first);
    ahb_wait(in_flight);
    check_transfer(in_flight);
    read_ok(REG_TILES_IN, value);
    read_ok(REG_SECTORS_CH0, value);
    read_ok(REG_CTRL, value);
    if (value != 1) fail($sformatf("CTRL reads %0d after a fabric reset alone", value));
  end
endtask

static task merge_reset_round(int kind);
  bit          held;
  int          record;
  logic [31:0] value;

  held = kind == 0 || kind == 1 || kind == 4;
  quiesce();
  check_registers();
  set_ready(100, 100, 100);
  start_sender(40);
  if (held) begin
    hold_outputs();
    if (kind == 1) begin
      ready_force = '{2, 2, 2};
      repeat (random_range(0, 6)) @(negedge clk);
    end
  end else begin
    ready_force = '{2, 2, 2};
    repeat (random_range(150, 300)) @(posedge clk);
  end

  // Round 2 cuts a tile, the others reset at a tile boundary with the input
  // empty or stalled on credits
  if (kind != 3) sender_stop = 1;
  if (kind == 2) begin
    @(negedge clk);
    while (!(dist_count > 0 && dist_count < 4 && frag_valid)) @(negedge clk);
  end else if (!held && kind != 3) begin
    while (!sender_done || beat_queue.size() > 0 || have_current) @(posedge clk);
  end
  if (kind == 4 || kind == 5) void'(u_ahb.push(u_ahb.word(0, REG_TILES_IN, 0)));

  record = resets;
  case (kind)
    0, 1, 2: fork
      watched_core_reset(kind == 0 ? -1 : 2, kind != 2, 0);
      ahb_around_reset(record, 16, kind != 1);
    join
    3: fabric_reset_in_traffic();
    default: fork
      watched_core_reset(kind == 4 ? -1 : 2, kind == 5, kind == 4);
      begin
        int index;
        while (rst_n) @(negedge hclk);
        u_ahb.start_bus_reset(8);
        index = u_ahb.push(u_ahb.word(0, REG_CTRL, 0));
        ahb_wait(index);
        check_transfer(index);
      end
    join
  endcase
  wait_core_ready();

  // Nothing was offered since the reset, so every counter reads zero
  if (kind == 4) begin
    repeat (20) @(posedge clk);
    read_ok(REG_CTRL, value);
    if (value != 1) fail($sformatf("CTRL reads %0d after both resets, expected 1", value));
    for (int i = 0; i < COUNTERS; i++) begin
      read_ok(counter_addr(i), value);
      if (value != 0) fail($sformatf("%s reads %0d after both resets with no traffic since, expected 0", reg_name(counter_addr(i)), value));
    end
  end

  // Traffic again, fully checked
  if (kind != 3) begin
    while (!sender_done) @(posedge clk);
    start_sender(40);
  end
  repeat (random_range(200, 400)) @(posedge clk);
  stop_sender();
  set_ready(100, 100, 100);
  drain();
  if (kind != 3) check_reset_values_after_core_reset();
endtask

static task test_merge_reset();
  for (int kind = 0; kind < 6; kind++) merge_reset_round(kind);
endtask
