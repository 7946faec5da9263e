// Sector merge. Each column of pipes has its own column stage (cce_merge_column), which moves
// the column's sectors one a cycle into a two-entry skid buffer under the column. Each channel
// then chooses at most one sector a cycle from the column stage heads, and the chosen sector
// reaches the channel's three-entry output buffer at its pins in the next cycle, through a
// register a column and a select registered for each group of bytes. Sectors of a tile in
// progress go first, to the tile's channel. A new tile goes to the channel with fewer unfinished
// tiles, or to the channel that still holds the last sector of its pipe's previous tile, and it
// may go to the other channel in a cycle in which the preferred one cannot take it.
module cce_merge #(
  parameter int PIPES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [PIPES-1:0]        pipe_sec_valid,
  input  logic [PIPES-1:0][7:0]   pipe_sec_id,
  input  logic [PIPES-1:0][3:0]   pipe_sec_index,
  input  logic [PIPES-1:0]        pipe_sec_last,
  input  logic [PIPES-1:0][255:0] pipe_sec_data,
  output logic [PIPES-1:0]        pipe_sec_credit,

  output logic                    sec0_valid,
  input  logic                    sec0_ready,
  output logic [7:0]              sec0_id,
  output logic [3:0]              sec0_index,
  output logic                    sec0_last,
  output logic [255:0]            sec0_data,

  output logic                    sec1_valid,
  input  logic                    sec1_ready,
  output logic [7:0]              sec1_id,
  output logic [3:0]              sec1_index,
  output logic                    sec1_last,
  output logic [255:0]            sec1_data,

  output logic [PIPES-1:0]        last_accepted,
  output logic                    sector0_event,
  output logic                    sector1_event,
  output logic                    stall_event,
  output logic                    empty
);
  localparam int COLUMNS = (PIPES + 1) / 2;

  // Sector word: id, index, last, data. An output buffer entry adds the pipe number.
  localparam int SECTOR_BITS = 269;
  localparam int ENTRY_BITS = SECTOR_BITS + 3;
  localparam int INDEX_LSB = 257;

  // Column stages
  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS-1:0] column_first;
  logic [COLUMNS-1:0] column_last;
  logic [COLUMNS-1:0] column_odd;
  logic [COLUMNS-1:0] column_taken;
  logic [COLUMNS-1:0] column_busy;
  logic [COLUMNS-1:0][SECTOR_BITS-1:0] column_word;

  for (genvar k = 0; k < COLUMNS; k++) begin : column
    localparam int LOW = 2 * k;
    localparam int COUNT = PIPES - LOW < 2 ? PIPES - LOW : 2;

    cce_merge_column #(
      .PIPES(COUNT)
    ) u_column (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .pipe_sec_valid (pipe_sec_valid[LOW +: COUNT]),
      .pipe_sec_id    (pipe_sec_id[LOW +: COUNT]),
      .pipe_sec_index (pipe_sec_index[LOW +: COUNT]),
      .pipe_sec_last  (pipe_sec_last[LOW +: COUNT]),
      .pipe_sec_data  (pipe_sec_data[LOW +: COUNT]),
      .pipe_sec_credit(pipe_sec_credit[LOW +: COUNT]),
      .valid          (column_valid[k]),
      .taken          (column_taken[k]),
      .first          (column_first[k]),
      .odd            (column_odd[k]),
      .word           (column_word[k]),
      .busy           (column_busy[k])
    );

    assign column_last[k] = column_word[k][256];
  end

  // Sectors on their way to the output buffers. Every column head is copied each cycle, and the
  // channel's registered choice picks one copy in the next cycle.
  logic [COLUMNS-1:0][SECTOR_BITS-1:0] moving_word;
  logic [COLUMNS-1:0] moving_odd;
  logic [COLUMNS-1:0] moving0;
  logic [COLUMNS-1:0] moving1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] moving0_entry;
  logic [ENTRY_BITS-1:0] moving1_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic take0;
  logic take1;

  always_ff @(posedge clk) begin
    moving_word <= column_word;
    moving_odd <= column_odd;
  end

  always_comb begin
    moving0_entry = '0;
    moving1_entry = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      moving0_entry = moving0_entry | ({ENTRY_BITS{moving0[k]}} & {2'(k), moving_odd[k], moving_word[k]});
      moving1_entry = moving1_entry | ({ENTRY_BITS{moving1[k]}} & {2'(k), moving_odd[k], moving_word[k]});
    end
  end

  assign take0 = moving0 != '0;
  assign take1 = moving1 != '0;

  // Output buffer state
  logic [1:0] channel0_level;
  logic [1:0] channel1_level;
  logic [ENTRY_BITS-1:0] channel0_head;
  logic [ENTRY_BITS-1:0] channel1_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] channel0_occupied;
  logic [2:0] channel1_occupied;
  logic [2:0][ENTRY_BITS-1:0] channel0_stored;
  logic [2:0][ENTRY_BITS-1:0] channel1_stored;
  /* verilator lint_on UNUSEDSIGNAL */

  // A channel has room for a sector chosen now if its buffer will hold at most two entries in
  // the next cycle, counting the sector on its way and no acceptance at the pins
  logic room0;
  logic room1;

  assign room0 = 3'(channel0_level) + 3'(take0) <= 3'd2;
  assign room1 = 3'(channel1_level) + 3'(take1) <= 3'd2;

  // Last sectors waiting for each channel, by pipe: in its output buffer or on their way there.
  // The buffer's entries are read in place, in any order, so neither the read select nor the
  // ready inputs reach the choice, and a last sector accepted in this cycle still counts.
  logic [7:0] waiting0;
  logic [7:0] waiting1;

  function automatic logic holds_last(input logic present, input logic last, input logic [2:0] owner, input logic [2:0] pipe);
    return present && last && owner == pipe;
  endfunction

  logic [2:0] stored0_last;
  logic [2:0] stored1_last;
  logic [2:0][2:0] stored0_owner;
  logic [2:0][2:0] stored1_owner;

  for (genvar i = 0; i < 3; i++) begin : g_stored
    assign stored0_last[i] = channel0_stored[i][256];
    assign stored1_last[i] = channel1_stored[i][256];
    assign stored0_owner[i] = channel0_stored[i][SECTOR_BITS +: 3];
    assign stored1_owner[i] = channel1_stored[i][SECTOR_BITS +: 3];
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      waiting0[p] = holds_last(take0, moving0_entry[256], moving0_entry[SECTOR_BITS +: 3], 3'(p));
      waiting1[p] = holds_last(take1, moving1_entry[256], moving1_entry[SECTOR_BITS +: 3], 3'(p));
      for (int i = 0; i < 3; i++) begin
        waiting0[p] = waiting0[p] || holds_last(channel0_occupied[i], stored0_last[i], stored0_owner[i], 3'(p));
        waiting1[p] = waiting1[p] || holds_last(channel1_occupied[i], stored1_last[i], stored1_owner[i], 3'(p));
      end
    end
  end

  // Channel of each pipe's current tile
  logic [7:0] tile_channel;

  // Preferred channel for new tiles, 1 when channel 1 has fewer unfinished tiles
  logic prefer1;

  // Requests. A column head that continues a tile asks for the tile's channel. A new tile whose
  // pipe has a last sector waiting asks for that sector's channel, and any other new tile for
  // the preferred channel. A channel with space that has neither may take a free new tile that
  // the preferred channel cannot take in this cycle (it is full or takes a continuing sector).
  // Without that, a new tile held at a column head blocks the other pipe of its column.
  logic [COLUMNS-1:0] head_channel;
  logic [COLUMNS-1:0] head_waiting0;
  logic [COLUMNS-1:0] head_waiting1;
  logic [COLUMNS-1:0] new_tile;
  logic [COLUMNS-1:0] free_tile;
  logic [COLUMNS-1:0] continuing0;
  logic [COLUMNS-1:0] continuing1;
  logic [COLUMNS-1:0] new0;
  logic [COLUMNS-1:0] new1;
  logic [COLUMNS-1:0] spill0;
  logic [COLUMNS-1:0] spill1;
  logic blocked0;
  logic blocked1;
  logic [COLUMNS-1:0] request0;
  logic [COLUMNS-1:0] request1;

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      head_channel[k] = column_odd[k] ? tile_channel[2 * k + 1] : tile_channel[2 * k];
      head_waiting0[k] = column_odd[k] ? waiting0[2 * k + 1] : waiting0[2 * k];
      head_waiting1[k] = column_odd[k] ? waiting1[2 * k + 1] : waiting1[2 * k];
    end
  end

  assign new_tile = column_valid & column_first;
  assign free_tile = new_tile & ~head_waiting0 & ~head_waiting1;
  assign continuing0 = column_valid & ~column_first & ~head_channel;
  assign continuing1 = column_valid & ~column_first & head_channel;
  assign new0 = (new_tile & head_waiting0) | ({COLUMNS{!prefer1}} & free_tile);
  assign new1 = (new_tile & head_waiting1) | ({COLUMNS{prefer1}} & free_tile);
  assign blocked0 = !room0 || continuing0 != '0;
  assign blocked1 = !room1 || continuing1 != '0;
  assign spill0 = {COLUMNS{prefer1 && blocked1}} & free_tile;
  assign spill1 = {COLUMNS{!prefer1 && blocked0}} & free_tile;
  assign request0 = {COLUMNS{room0}} & (continuing0 != '0 ? continuing0 : new0 != '0 ? new0 : spill0);
  assign request1 = {COLUMNS{room1}} & (continuing1 != '0 ? continuing1 : new1 != '0 ? new1 : spill1);

  // Round robin over the columns. Each channel keeps a mask of the columns after its last
  // grant, and those come first.
  logic [COLUMNS-1:0] mask0;
  logic [COLUMNS-1:0] mask1;
  logic [COLUMNS-1:0] grant0;
  logic [COLUMNS-1:0] grant1;

  function automatic logic beats(input logic [COLUMNS-1:0] mask, input int j, input int i);
    return j < i ? mask[j] || !mask[i] : mask[j] && !mask[i];
  endfunction

  always_comb begin
    for (int i = 0; i < COLUMNS; i++) begin
      grant0[i] = request0[i];
      grant1[i] = request1[i];
      for (int j = 0; j < COLUMNS; j++) begin
        if (j != i && request0[j] && beats(mask0, j, i)) begin
          grant0[i] = 1'b0;
        end
        if (j != i && request1[j] && beats(mask1, j, i)) begin
          grant1[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask0 <= '0;
      mask1 <= '0;
    end else begin
      for (int k = 0; k < COLUMNS; k++) begin
        if (grant0 != '0) begin
          mask0[k] <= (grant0 & COLUMNS'((1 << k) - 1)) != '0;
        end
        if (grant1 != '0) begin
          mask1[k] <= (grant1 & COLUMNS'((1 << k) - 1)) != '0;
        end
      end
    end
  end

  assign column_taken = grant0 | grant1;

  // Tile channels and unfinished tiles, the latter kept as channel 0's count less channel 1's.
  // A tile is unfinished from its first sector's grant to its last sector's grant.
  logic [7:0] pipe_grant0;
  logic [7:0] pipe_grant1;
  logic signed [4:0] unfinished_difference;
  logic signed [4:0] next_difference;
  logic start0;
  logic start1;
  logic end0;
  logic end1;

  always_comb begin
    pipe_grant0 = '0;
    pipe_grant1 = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      pipe_grant0[2 * k] = grant0[k] && !column_odd[k];
      pipe_grant0[2 * k + 1] = grant0[k] && column_odd[k];
      pipe_grant1[2 * k] = grant1[k] && !column_odd[k];
      pipe_grant1[2 * k + 1] = grant1[k] && column_odd[k];
    end
  end

  assign start0 = (grant0 & column_first & ~column_last) != '0;
  assign start1 = (grant1 & column_first & ~column_last) != '0;
  assign end0 = (grant0 & column_last & ~column_first) != '0;
  assign end1 = (grant1 & column_last & ~column_first) != '0;
  assign next_difference = unfinished_difference + 5'(start0) - 5'(end0) - 5'(start1) + 5'(end1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_channel <= '0;
      unfinished_difference <= '0;
      prefer1 <= 1'b0;
    end else begin
      tile_channel <= pipe_grant1 | (tile_channel & ~pipe_grant0);
      unfinished_difference <= next_difference;
      prefer1 <= next_difference > 5'sd0;
    end
  end

  // Channel choices for the next cycle. The select is one kept register for each bit plane of the
  // sector (bit g of every byte, 32 neighbouring pins in the byte-interleaved order) and one for its
  // header, placed by its loads. The grant itself, about 25 cells deep, drove all 272 bits of the
  // multiplexer on the routed top and missed setup there.
  localparam int GROUPS = 9;

  logic [GROUPS-1:0][COLUMNS-1:0] select0;
  logic [GROUPS-1:0][COLUMNS-1:0] select1;

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select0[g] <= '0;
        select1[g] <= '0;
      end else begin
        select0[g] <= grant0;
        select1[g] <= grant1;
      end
    end
  end

  assign moving0 = select0[GROUPS-1];
  assign moving1 = select1[GROUPS-1];

  // Channel inputs, a bit plane at a time from that plane's select
  logic [255:0][COLUMNS-1:0] picked0;
  logic [255:0][COLUMNS-1:0] picked1;
  logic [255:0] channel0_data;
  logic [255:0] channel1_data;

  for (genvar b = 0; b < 256; b++) begin : g_data_bit
    for (genvar k = 0; k < COLUMNS; k++) begin : g_column
      assign picked0[b][k] = select0[b % 8][k] & moving_word[k][b];
      assign picked1[b][k] = select1[b % 8][k] & moving_word[k][b];
    end

    assign channel0_data[b] = |picked0[b];
    assign channel1_data[b] = |picked1[b];
  end

  logic [ENTRY_BITS-1:0] channel0_in;
  logic [ENTRY_BITS-1:0] channel1_in;

  assign channel0_in = {moving0_entry[ENTRY_BITS-1:256], channel0_data};
  assign channel1_in = {moving1_entry[ENTRY_BITS-1:256], channel1_data};

  // Output buffers
  cce_output_buffer #(
    .WIDTH     (ENTRY_BITS),
    .GROUPS    (9),
    .DATA_WIDTH(256)
  ) u_channel0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .take    (take0),
    .in_data (channel0_in),
    .level   (channel0_level),
    .occupied(channel0_occupied),
    .stored  (channel0_stored),
    .valid   (sec0_valid),
    .ready   (sec0_ready),
    .data    (channel0_head)
  );

  cce_output_buffer #(
    .WIDTH     (ENTRY_BITS),
    .GROUPS    (9),
    .DATA_WIDTH(256)
  ) u_channel1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .take    (take1),
    .in_data (channel1_in),
    .level   (channel1_level),
    .occupied(channel1_occupied),
    .stored  (channel1_stored),
    .valid   (sec1_valid),
    .ready   (sec1_ready),
    .data    (channel1_head)
  );

  assign sec0_id = channel0_head[261 +: 8];
  assign sec0_index = channel0_head[INDEX_LSB +: 4];
  assign sec0_last = channel0_head[256];
  assign sec0_data = channel0_head[255:0];
  assign sec1_id = channel1_head[261 +: 8];
  assign sec1_index = channel1_head[INDEX_LSB +: 4];
  assign sec1_last = channel1_head[256];
  assign sec1_data = channel1_head[255:0];

  // Events
  logic accept0;
  logic accept1;
  logic [PIPES-1:0] last_accepted_all;

  assign accept0 = sec0_valid && sec0_ready;
  assign accept1 = sec1_valid && sec1_ready;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      last_accepted_all[p] = (accept0 && channel0_head[256] && channel0_head[SECTOR_BITS +: 3] == 3'(p))
                          || (accept1 && channel1_head[256] && channel1_head[SECTOR_BITS +: 3] == 3'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_accepted <= '0;
      sector0_event <= 1'b0;
      sector1_event <= 1'b0;
      stall_event <= 1'b0;
      empty <= 1'b1;
    end else begin
      last_accepted <= last_accepted_all;
      sector0_event <= accept0;
      sector1_event <= accept1;
      stall_event <= (sec0_valid && !sec0_ready) || (sec1_valid && !sec1_ready);
      empty <= column_busy == '0 && column_valid == '0 && !take0 && !take1 && !sec0_valid && !sec1_valid;
    end
  end

  // Assertions judge only cycles after a full reset
  logic checking;

  cce_reset_check u_reset_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .checking(checking)
  );

  // Channel rules. A column goes to one channel a cycle, and a pipe's waiting last sectors are
  // all on one channel.
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert ((grant0 & grant1) == '0);
      assert ((grant0 & (grant0 - 1'b1)) == '0);
      assert ((grant1 & (grant1 - 1'b1)) == '0);
      assert (unfinished_difference <= 5'(PIPES) && unfinished_difference >= -5'(PIPES));
      assert ((waiting0 & waiting1) == 8'd0);
      for (int g = 0; g < GROUPS; g++) begin
        assert (select0[g] == moving0 && select1[g] == moving1);
      end
    end
  end
endmodule
