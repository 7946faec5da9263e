// Column stage of the sector merge, placed under one column of pipes. Each pipe's sectors land
// in a two-entry buffer, and a local round robin moves one sector a cycle from the buffer heads
// into a two-entry skid buffer whose head the channels read. The move looks only at the skid
// buffer's full flag, so a channel's grant never reaches the pipe buffers or their credits.
module cce_merge_column #(
  parameter int PIPES = 2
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

  output logic                    valid,
  input  logic                    taken,
  output logic                    first,
  output logic                    odd,
  output logic [268:0]            word,
  output logic                    busy
);
  // Sector word: id, index, last, data
  localparam int SECTOR_BITS = 269;

  // Assertions judge only cycles after a full reset
  logic checking;

  cce_reset_check u_reset_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .checking(checking)
  );

  logic full;
  logic [1:0] head_valid;
  logic [1:0] head_first;
  logic [1:0] overflow_head;
  logic [1:0][SECTOR_BITS-1:0] landing_word;
  logic [1:0][SECTOR_BITS-1:0] overflow_word;
  logic [1:0] leave;
  logic [1:0] held_next;

  for (genvar p = 0; p < 2; p++) begin : buffer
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
      logic landing_clk;
      logic overflow_clk;

      // The landing register loads straight from the pipe's port registers. A landing sector
      // that does not leave moves on to the overflow register as soon as that is free, so the
      // landing register is free whenever the pipe still holds a credit.
      cce_clock_gate u_landing_gate (
        .clk        (clk),
        .enable     (pipe_sec_valid[p]),
        .test_enable(scan_en),
        .gated_clk  (landing_clk)
      );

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
        end else begin
          arrived <= pipe_sec_valid[p];
          landing_held <= overflow_valid && landing_valid && !leave[p];
          overflow_valid <= move || (overflow_valid && !leave[p]);
          credit <= leave[p];
        end
      end

      // Overflow holds the older sector
      assign landing_word[p] = landing;
      assign overflow_word[p] = overflow;
      assign overflow_head[p] = overflow_valid;
      assign head_valid[p] = landing_valid || overflow_valid;
      assign head_first[p] = overflow_valid ? overflow_first : landing_first;
      assign held_next[p] = pipe_sec_valid[p] || move || (overflow_valid && !leave[p]);
      assign pipe_sec_credit[p] = credit;

      // Two credits, so a third sector never arrives
      always_ff @(posedge clk) begin
        if (rst_n && checking) begin
          assert (!(arrived && landing_held));
        end
      end
    end else begin : absent
      assign landing_word[p] = '0;
      assign overflow_word[p] = '0;
      assign overflow_head[p] = 1'b0;
      assign head_valid[p] = 1'b0;
      assign head_first[p] = 1'b0;
      assign held_next[p] = 1'b0;
    end
  end

  // Local round robin, sectors of a tile in progress first. Pointer high gives the odd pipe
  // the next turn between two sectors of one kind.
  logic [1:0] request;
  logic pointer;
  logic pick_odd;

  assign request = {2{!full}} & head_valid;
  assign pick_odd = request[1] && (!request[0] || (head_first[0] && !head_first[1])
                                   || (head_first[0] == head_first[1] && pointer));
  assign leave[1] = pick_odd;
  assign leave[0] = request[0] && !pick_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 1'b0;
      busy <= 1'b0;
    end else begin
      pointer <= leave[0] || (pointer && !leave[1]);
      busy <= held_next != 2'd0;
    end
  end

  // Zero without a move, as the skid buffer needs
  logic [1:0] from_landing;
  logic [1:0] from_overflow;
  logic [SECTOR_BITS+1:0] moved;

  assign from_landing = leave & ~overflow_head;
  assign from_overflow = leave & overflow_head;

  always_comb begin
    moved = {leave[1], (leave & head_first) != 2'd0, {SECTOR_BITS{1'b0}}};
    for (int p = 0; p < 2; p++) begin
      moved[SECTOR_BITS-1:0] = moved[SECTOR_BITS-1:0]
                             | ({SECTOR_BITS{from_landing[p]}} & landing_word[p])
                             | ({SECTOR_BITS{from_overflow[p]}} & overflow_word[p]);
    end
  end

  // Column skid buffer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SECTOR_BITS+1:0] skid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SECTOR_BITS+1:0] head;

  cce_skid_buffer #(
    .WIDTH(SECTOR_BITS + 2)
  ) u_stage (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .take   (leave != 2'd0),
    .in_data(moved),
    .full   (full),
    .skid   (skid),
    .valid  (valid),
    .ready  (taken),
    .data   (head)
  );

  assign odd = head[SECTOR_BITS + 1];
  assign first = head[SECTOR_BITS];
  assign word = head[SECTOR_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (leave != 2'd3);
      assert (!(taken && !valid));
    end
  end
endmodule
