// Sector merge. Each pipe's sectors land in a two-entry buffer under its column, and each
// channel takes at most one sector a cycle from the buffer heads into the two-entry output
// buffer at its pins. Sectors of a tile in progress go first, to the tile's channel. A new
// tile goes to the channel with fewer unfinished tiles, or to the channel that still holds
// the last sector of the pipe's previous tile. The two pipes of a column share one path, and
// the two columns of a half share one path to the far channel.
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
  // Sector word: id, index, last, data. An output buffer entry adds one flag per pipe, set
  // when the entry is that pipe's last sector of a tile.
  localparam int SECTOR_BITS = 269;
  localparam int ENTRY_BITS = SECTOR_BITS + 8;
  localparam int INDEX_LSB = 257;

  // Pipe buffers, with the slots of absent pipes tied off
  logic [7:0] head_valid;
  logic [7:0] head_first;
  logic [7:0] head_last;
  logic [7:0] tile_channel;
  logic [7:0] overflow_head;
  logic [7:0][SECTOR_BITS-1:0] landing_word;
  logic [7:0][SECTOR_BITS-1:0] overflow_word;
  logic [7:0] grant0;
  logic [7:0] grant1;
  logic [7:0] leave;

  assign leave = grant0 | grant1;

  for (genvar p = 0; p < 8; p++) begin : buffer
    if (p < PIPES) begin : present
      logic [SECTOR_BITS-1:0] landing;
      logic [SECTOR_BITS-1:0] overflow;
      logic arrived;
      logic landing_held;
      logic landing_valid;
      logic landing_first;
      logic overflow_valid;
      logic overflow_first;
      logic move;
      logic credit;
      logic channel;
      logic landing_clk;
      logic overflow_clk;

      // The landing register loads straight from the pipe's port registers. A landing sector
      // that is not taken moves on to the overflow register as soon as that is free, so the
      // landing register is free whenever the pipe still holds a credit.
      cce_clock_gate u_landing_gate (
        .clk        (clk),
        .enable     (pipe_sec_valid[p]),
        .test_enable(scan_en),
        .gated_clk  (landing_clk)
      );

      // The first flag is stored beside the sector, because it feeds every priority term
      always_ff @(posedge landing_clk) begin
        landing <= {pipe_sec_id[p], pipe_sec_index[p], pipe_sec_last[p], pipe_sec_data[p]};
        landing_first <= pipe_sec_index[p] == 4'd0;
      end

      assign landing_valid = arrived || landing_held;
      assign move = landing_valid && (overflow_valid ? leave[p] : !leave[p]);

      cce_clock_gate u_overflow_gate (
        .clk        (clk),
        .enable     (move),
        .test_enable(scan_en),
        .gated_clk  (overflow_clk)
      );

      always_ff @(posedge overflow_clk) begin
        overflow <= landing;
        overflow_first <= landing_first;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          arrived <= 1'b0;
          landing_held <= 1'b0;
          overflow_valid <= 1'b0;
          credit <= 1'b0;
          channel <= 1'b0;
        end else begin
          arrived <= pipe_sec_valid[p];
          landing_held <= overflow_valid && landing_valid && !leave[p];
          overflow_valid <= move || (overflow_valid && !leave[p]);
          credit <= leave[p];
          channel <= grant1[p] || (channel && !grant0[p]);
        end
      end

      // Overflow holds the older sector
      assign landing_word[p] = landing;
      assign overflow_word[p] = overflow;
      assign overflow_head[p] = overflow_valid;
      assign head_valid[p] = landing_valid || overflow_valid;
      assign head_first[p] = overflow_valid ? overflow_first : landing_first;
      assign head_last[p] = overflow_valid ? overflow[256] : landing[256];
      assign tile_channel[p] = channel;
      assign pipe_sec_credit[p] = credit;

      // Two credits, so a third sector never arrives
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(arrived && landing_held));
        end
      end
    end else begin : absent
      assign landing_word[p] = '0;
      assign overflow_word[p] = '0;
      assign overflow_head[p] = 1'b0;
      assign head_valid[p] = 1'b0;
      assign head_first[p] = 1'b0;
      assign head_last[p] = 1'b0;
      assign tile_channel[p] = 1'b0;
    end
  end

  // Output buffer state
  logic channel0_full;
  logic channel1_full;
  logic [ENTRY_BITS-1:0] channel0_head;
  logic [ENTRY_BITS-1:0] channel1_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] channel0_skid;
  logic [ENTRY_BITS-1:0] channel1_skid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Preferred channel for new tiles, 1 when channel 1 has fewer unfinished tiles
  logic prefer1;

  // Last sectors waiting in each output buffer
  logic [7:0] waiting0;
  logic [7:0] waiting1;
  logic [7:0] waiting_head;
  logic [7:0] waiting_skid;

  assign waiting0 = ({8{sec0_valid}} & channel0_head[SECTOR_BITS +: 8]) | ({8{channel0_full}} & channel0_skid[SECTOR_BITS +: 8]);
  assign waiting1 = ({8{sec1_valid}} & channel1_head[SECTOR_BITS +: 8]) | ({8{channel1_full}} & channel1_skid[SECTOR_BITS +: 8]);

  // The same on the channel that new tiles do not prefer
  assign waiting_head = prefer1 ? {8{sec0_valid}} & channel0_head[SECTOR_BITS +: 8]
                                : {8{sec1_valid}} & channel1_head[SECTOR_BITS +: 8];
  assign waiting_skid = prefer1 ? {8{channel0_full}} & channel0_skid[SECTOR_BITS +: 8]
                                : {8{channel1_full}} & channel1_skid[SECTOR_BITS +: 8];

  // Requests. A new tile whose pipe has a last sector in the other channel's head register is
  // held out of both requests. It is released below only after both channels have chosen,
  // because the other channel's ready decides where it may go, and ready arrives late.
  logic space0;
  logic space1;
  logic [7:0] new_tile;
  logic [7:0] continuing;
  logic [7:0] released;
  logic [7:0] request0;
  logic [7:0] request1;

  assign space0 = !channel0_full;
  assign space1 = !channel1_full;
  assign new_tile = head_valid & head_first;
  assign continuing = head_valid & ~head_first;
  assign released = new_tile & waiting_head & ~waiting_skid;
  assign request0 = {8{space0}} & ((continuing & ~tile_channel) | ({8{!prefer1}} & new_tile & ~waiting1));
  assign request1 = {8{space1}} & ((continuing & tile_channel) | ({8{prefer1}} & new_tile & ~waiting0));

  // Round robin, continuing sectors first. Each channel keeps a mask of the pipes at or after
  // its pointer, and pipe j has priority over pipe i when it continues a tile and i does not,
  // or when both are of one kind and j comes first in the order that starts at the pointer.
  // The priority is then a few gates from flops, which keeps the arbiters flat.
  logic [7:0] mask0;
  logic [7:0] mask1;
  logic [7:0] grant0_base;
  logic [7:0] grant1_base;

  function automatic logic beats(input logic [7:0] mask, input logic [7:0] first, input int j, input int i);
    logic order;
    order = j < i ? mask[j] || !mask[i] : mask[j] && !mask[i];
    return (!first[j] && first[i]) || (first[j] == first[i] && order);
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      grant0_base[i] = request0[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i && request0[j] && beats(mask0, head_first, j, i)) begin
          grant0_base[i] = 1'b0;
        end
      end
    end
  end

  // Channel 1 is arbitrated in parallel once for each column that channel 0 may take and
  // once for none, and the column of channel 0's grant then selects the result.
  logic [4:0][7:0] grant1_choice;
  logic [3:0] column0_base;
  logic [3:0] column1_base;
  logic none0;
  logic none1;

  always_comb begin
    for (int x = 0; x < 5; x++) begin
      for (int i = 0; i < 8; i++) begin
        grant1_choice[x][i] = request1[i] && i / 2 != x;
        for (int j = 0; j < 8; j++) begin
          if (j != i && j / 2 != x && request1[j] && beats(mask1, head_first, j, i)) begin
            grant1_choice[x][i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column0_base[k] = grant0_base[2 * k] || grant0_base[2 * k + 1];
    end
  end

  assign none0 = grant0_base == 8'd0;

  always_comb begin
    grant1_base = {8{none0}} & grant1_choice[4];
    for (int k = 0; k < 4; k++) begin
      grant1_base = grant1_base | ({8{column0_base[k]}} & grant1_choice[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column1_base[k] = grant1_base[2 * k] || grant1_base[2 * k + 1];
    end
  end

  assign none1 = grant1_base == 8'd0;

  // Released new tile. It goes to the preferred channel when the other channel accepts the
  // waiting last sector in this cycle, and to the other channel when it does not. Either way
  // it needs a free column and a channel with space that has chosen nothing else, so it comes
  // last in the preferred channel's order. Ready then only gates the released tile's send
  // and never changes a column select.
  logic [3:0] released_column;
  logic released_free;
  logic to0;
  logic to1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      released_column[k] = released[2 * k] || released[2 * k + 1];
    end
  end

  assign released_free = (released_column & ~column0_base & ~column1_base) != 4'd0;
  assign to0 = released_free && space0 && none0 && (prefer1 ? !sec0_ready : sec1_ready);
  assign to1 = released_free && space1 && none1 && (prefer1 ? sec0_ready : !sec1_ready);
  assign grant0 = grant0_base | ({8{to0}} & released);
  assign grant1 = grant1_base | ({8{to1}} & released);

  // Pointer updates. The released tile is placed last, after ready, so its mask is prepared
  // beside the others.
  logic [7:0] mask0_base;
  logic [7:0] mask1_base;
  logic [7:0] mask_released;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      mask0_base[k] = none0 ? mask0[k] : (grant0_base & ((8'd1 << k) - 8'd1)) != 8'd0;
      mask1_base[k] = none1 ? mask1[k] : (grant1_base & ((8'd1 << k) - 8'd1)) != 8'd0;
      mask_released[k] = (released & ((8'd1 << k) - 8'd1)) != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask0 <= '0;
      mask1 <= '0;
    end else begin
      mask0 <= to0 ? mask_released : mask0_base;
      mask1 <= to1 ? mask_released : mask1_base;
    end
  end

  // Unfinished tiles, kept as the difference of channel 0's count less channel 1's. Every
  // possible next value and its sign are prepared from the register and the ready-free
  // grants, and the released tile's channel selects one at the end of the cycle.
  logic signed [4:0] unfinished_difference;
  logic start0;
  logic start1;
  logic end0;
  logic end1;
  logic released_starts;
  logic signed [4:0] base_difference;
  logic signed [4:0] difference_plus;
  logic signed [4:0] difference_minus;
  logic base_prefer1;
  logic plus_prefer1;
  logic minus_prefer1;

  assign start0 = (grant0_base & head_first & ~head_last) != 8'd0;
  assign start1 = (grant1_base & head_first & ~head_last) != 8'd0;
  assign end0 = (grant0_base & head_last & ~head_first) != 8'd0;
  assign end1 = (grant1_base & head_last & ~head_first) != 8'd0;
  assign released_starts = (released & ~head_last) != 8'd0;

  // A released tile that starts on channel 0 adds one, on channel 1 takes one away
  assign base_difference = unfinished_difference + 5'(start0) - 5'(end0) - 5'(start1) + 5'(end1);
  assign difference_plus = base_difference + 5'sd1;
  assign difference_minus = base_difference - 5'sd1;
  assign base_prefer1 = base_difference > 5'sd0;
  assign plus_prefer1 = base_difference >= 5'sd0;
  assign minus_prefer1 = base_difference > 5'sd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unfinished_difference <= '0;
      prefer1 <= 1'b0;
    end else if (to0 && released_starts) begin
      unfinished_difference <= difference_plus;
      prefer1 <= plus_prefer1;
    end else if (to1 && released_starts) begin
      unfinished_difference <= difference_minus;
      prefer1 <= minus_prefer1;
    end else begin
      unfinished_difference <= base_difference;
      prefer1 <= base_prefer1;
    end
  end

  // Column paths. The select within a column is the pipe that the channel taking the column
  // would pick there, so it waits for channel 0's column and not for the other grants, and
  // the released tile takes a column that neither channel uses. Ready never reaches a
  // select. Each column selects one of four registers (landing or overflow of either pipe)
  // in a single AND-OR, which takes fewer cells than a read mux per pipe followed by a
  // column mux.
  logic [3:0] odd0;
  logic [3:0] odd1;
  logic [3:0] column_odd;
  logic [7:0] pick;
  logic [7:0] from_landing;
  logic [7:0] from_overflow;
  logic [3:0][SECTOR_BITS-1:0] column_bus;

  // Column k's select for each column that channel 0 may take, and for none
  logic [4:0][3:0] odd_choice;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      odd0[k] = request0[2 * k + 1] && !(request0[2 * k] && beats(mask0, head_first, 2 * k, 2 * k + 1));
      odd1[k] = request1[2 * k + 1] && !(request1[2 * k] && beats(mask1, head_first, 2 * k, 2 * k + 1));
      for (int x = 0; x < 5; x++) begin
        if (x == k) begin
          odd_choice[x][k] = odd0[k];
        end else if (grant1_choice[x][2 * k] || grant1_choice[x][2 * k + 1] || !released_column[k]) begin
          odd_choice[x][k] = odd1[k];
        end else begin
          odd_choice[x][k] = released[2 * k + 1];
        end
      end
    end
  end

  always_comb begin
    column_odd = {4{none0}} & odd_choice[4];
    for (int x = 0; x < 4; x++) begin
      column_odd = column_odd | ({4{column0_base[x]}} & odd_choice[x]);
    end
    for (int k = 0; k < 4; k++) begin
      pick[2 * k] = !column_odd[k];
      pick[2 * k + 1] = column_odd[k];
    end
  end

  assign from_landing = pick & ~overflow_head;
  assign from_overflow = pick & overflow_head;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_bus[k] = '0;
      for (int p = 2 * k; p < 2 * k + 2; p++) begin
        column_bus[k] = column_bus[k]
                      | ({SECTOR_BITS{from_landing[p]}} & landing_word[p])
                      | ({SECTOR_BITS{from_overflow[p]}} & overflow_word[p]);
      end
    end
  end

  // Far paths, west half to channel 1 and east half to channel 0. The enables come from the
  // ready-free grants and the released tile, and the far channel's input does not gate the
  // far bus again, so a released tile that ready holds back may still drive it. That is safe
  // because the released tile needs a channel with space, and the output buffer ignores its
  // input without a take unless it is full.
  logic [1:0] west_far;
  logic [1:0] east_far;
  logic [SECTOR_BITS-1:0] west_far_bus;
  logic [SECTOR_BITS-1:0] east_far_bus;

  assign west_far = column1_base[1:0] | ({2{none1 && space1}} & released_column[1:0]);
  assign east_far = column0_base[3:2] | ({2{none0 && space0}} & released_column[3:2]);
  assign west_far_bus = ({SECTOR_BITS{west_far[0]}} & column_bus[0]) | ({SECTOR_BITS{west_far[1]}} & column_bus[1]);
  assign east_far_bus = ({SECTOR_BITS{east_far[0]}} & column_bus[2]) | ({SECTOR_BITS{east_far[1]}} & column_bus[3]);

  // Channel inputs
  logic [3:0] send0;
  logic [3:0] send1;
  logic take0;
  logic take1;
  logic [ENTRY_BITS-1:0] channel0_in;
  logic [ENTRY_BITS-1:0] channel1_in;

  assign send0 = column0_base | ({4{to0}} & released_column);
  assign send1 = column1_base | ({4{to1}} & released_column);
  assign take0 = send0 != 4'd0;
  assign take1 = send1 != 4'd0;

  assign channel0_in[SECTOR_BITS +: 8] = grant0 & head_last;
  assign channel1_in[SECTOR_BITS +: 8] = grant1 & head_last;

  assign channel0_in[SECTOR_BITS-1:0] = ({SECTOR_BITS{send0[0]}} & column_bus[0])
                                      | ({SECTOR_BITS{send0[1]}} & column_bus[1])
                                      | east_far_bus;
  assign channel1_in[SECTOR_BITS-1:0] = ({SECTOR_BITS{send1[2]}} & column_bus[2])
                                      | ({SECTOR_BITS{send1[3]}} & column_bus[3])
                                      | west_far_bus;

  // Output buffers
  cce_skid_buffer #(
    .WIDTH(ENTRY_BITS)
  ) u_channel0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .take   (take0),
    .in_data(channel0_in),
    .full   (channel0_full),
    .skid   (channel0_skid),
    .valid  (sec0_valid),
    .ready  (sec0_ready),
    .data   (channel0_head)
  );

  cce_skid_buffer #(
    .WIDTH(ENTRY_BITS)
  ) u_channel1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .take   (take1),
    .in_data(channel1_in),
    .full   (channel1_full),
    .skid   (channel1_skid),
    .valid  (sec1_valid),
    .ready  (sec1_ready),
    .data   (channel1_head)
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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] last_accepted_all;
  /* verilator lint_on UNUSEDSIGNAL */

  assign accept0 = sec0_valid && sec0_ready;
  assign accept1 = sec1_valid && sec1_ready;
  assign last_accepted_all = ({8{accept0}} & channel0_head[SECTOR_BITS +: 8])
                           | ({8{accept1}} & channel1_head[SECTOR_BITS +: 8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_accepted <= '0;
      sector0_event <= 1'b0;
      sector1_event <= 1'b0;
      stall_event <= 1'b0;
      empty <= 1'b1;
    end else begin
      last_accepted <= last_accepted_all[PIPES-1:0];
      sector0_event <= accept0;
      sector1_event <= accept1;
      stall_event <= (sec0_valid && !sec0_ready) || (sec1_valid && !sec1_ready);
      empty <= head_valid == 8'd0 && !sec0_valid && !sec1_valid;
    end
  end

  // Column and channel rules. A pipe's waiting last sectors are all on one channel.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant0 & grant1) == 8'd0);
      assert ((grant0 & (grant0 - 8'd1)) == 8'd0);
      assert ((grant1 & (grant1 - 8'd1)) == 8'd0);
      for (int k = 0; k < 4; k++) begin
        assert (!(leave[2 * k] && leave[2 * k + 1]));
      end
      assert ((released & (released - 8'd1)) == 8'd0);
      assert (!(to0 && to1));
      assert (unfinished_difference <= 5'(PIPES) && unfinished_difference >= -5'(PIPES));
      assert ((waiting0 & waiting1) == 8'd0);
    end
  end
endmodule
