// Tag merge. Each pipe's tags wait in a two-entry buffer, and a pipe's oldest tag may leave
// only after the last sector of its tile has been accepted at a sector port. We count those
// accepted last sectors per pipe, which works because a pipe's last sectors are accepted in
// tile order. The tag port takes tags from the pipes by round robin. The choice is made from
// registers alone and registered as a one-hot grant, which selects the tag in the next cycle
// through one AND-OR level into the staged register, and the staged tag joins the output buffer
// at the pins in the cycle after. No term of a choice feeds the next choice in the same cycle.
module cce_tag_merge #(
  parameter int PIPES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [PIPES-1:0]       pipe_tag_valid,
  input  logic [PIPES-1:0][15:0] pipe_tag_data,
  output logic [PIPES-1:0]       pipe_tag_ack,
  input  logic [PIPES-1:0]       last_accepted,

  output logic                   tag_valid,
  input  logic                   tag_ready,
  output logic [15:0]            tag_data,

  output logic                   coded_event,
  output logic                   raw_event,
  output logic                   stall_event,
  output logic                   empty
);
  // Assertions judge only cycles after a full reset
  logic checking;

  cce_reset_check u_reset_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .checking(checking)
  );

  logic [7:0] head_valid;
  logic [7:0] released;
  logic [7:0][15:0] overflow_word;
  logic [7:0] grant;
  logic [7:0] choice;
  logic room;

  for (genvar p = 0; p < 8; p++) begin : buffer
    if (p < PIPES) begin : present
      logic [15:0] landing;
      logic [15:0] overflow;
      logic arrived;
      logic landing_held;
      logic landing_valid;
      logic overflow_valid;
      logic move;
      logic ack;
      logic [4:0] last_count;
      logic landing_clk;
      logic overflow_clk;

      // Same two-entry scheme as the sector buffers. A pipe is chosen only in a cycle in which it
      // is not granted, so its oldest tag is in the overflow entry by the cycle of its grant (a
      // landing tag moves there at the end of the cycle of its choice), and every tag leaves from
      // the overflow entry.
      cce_clock_gate u_landing_gate (
        .clk        (clk),
        .enable     (pipe_tag_valid[p]),
        .test_enable(scan_en),
        .gated_clk  (landing_clk)
      );

      always_ff @(posedge landing_clk) begin
        landing <= pipe_tag_data[p];
      end

      assign landing_valid = arrived || landing_held;
      assign move = landing_valid && (!overflow_valid || grant[p]);

      cce_clock_gate u_overflow_gate (
        .clk        (clk),
        .enable     (move),
        .test_enable(scan_en),
        .gated_clk  (overflow_clk)
      );

      always_ff @(posedge overflow_clk) begin
        overflow <= landing;
      end

      // The count falls with the registered grant, a cycle after the choice. The pipe may not be
      // chosen in that cycle, so no choice sees the count before it falls.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          arrived <= 1'b0;
          landing_held <= 1'b0;
          overflow_valid <= 1'b0;
          ack <= 1'b0;
          last_count <= '0;
        end else begin
          arrived <= pipe_tag_valid[p];
          landing_held <= overflow_valid && landing_valid && !grant[p];
          overflow_valid <= move || (overflow_valid && !grant[p]);
          ack <= grant[p];
          last_count <= last_count + 5'(last_accepted[p]) - 5'(grant[p]);
        end
      end

      assign overflow_word[p] = overflow;
      assign head_valid[p] = landing_valid || overflow_valid;
      assign released[p] = last_count != 5'd0;
      assign pipe_tag_ack[p] = ack;

      always_ff @(posedge clk) begin
        if (rst_n && checking) begin
          assert (!(arrived && landing_held));
          assert (!(last_count == 5'd31 && last_accepted[p]));
          assert (!grant[p] || overflow_valid);
          assert (!grant[p] || last_count != 5'd0);
        end
      end
    end else begin : absent
      assign overflow_word[p] = '0;
      assign head_valid[p] = 1'b0;
      assign released[p] = 1'b0;
    end
  end

  // Round robin over the released tags, from registers alone. A pipe granted in this cycle is not
  // eligible, since its tag leaves only at the end of the cycle and its count falls then.
  logic [7:0] eligible;
  logic [7:0] mask;

  assign eligible = {8{room}} & head_valid & released & ~grant;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      choice[i] = eligible[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i && eligible[j] && (j < i ? mask[j] || !mask[i] : mask[j] && !mask[i])) begin
          choice[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (choice != 8'd0) begin
      for (int k = 0; k < 8; k++) begin
        mask[k] <= (choice & ((8'd1 << k) - 8'd1)) != 8'd0;
      end
    end
  end

  // The one-hot grant register, which drives the tag multiplexer's select directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= choice;
    end
  end

  // Chosen tag, from the overflow words and the grant register through one AND-OR level
  logic [15:0] chosen;

  always_comb begin
    chosen = '0;
    for (int p = 0; p < 8; p++) begin
      chosen = chosen | ({16{grant[p]}} & overflow_word[p]);
    end
  end

  // The chosen tag crosses the strip into a register of its own, and joins the output buffer at the
  // end of the next cycle.
  logic staged_valid;
  logic [15:0] staged;

  always_ff @(posedge clk) begin
    staged <= chosen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= grant != 8'd0;
    end
  end

  // Tags held: granted, staged or in the output buffer. The count rises with the choice and falls
  // with acceptance at the port, so it already includes every granted tag and the next choice
  // reads it from a register. A tag chosen now enters the output buffer two cycles later, so there
  // is room while at most two are held. A tag is chosen whenever one is eligible, so the count
  // rises from the eligible flags, ahead of the round robin.
  logic [1:0] held;
  logic accept;

  assign accept = tag_valid && tag_ready;
  assign room = held != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + 2'(eligible != 8'd0) - 2'(accept);
    end
  end

  // Output buffer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] level;
  logic [2:0] occupied;
  logic [2:0][15:0] stored;
  /* verilator lint_on UNUSEDSIGNAL */

  cce_output_buffer #(
    .WIDTH(16)
  ) u_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .take    (staged_valid),
    .in_data (staged),
    .level   (level),
    .occupied(occupied),
    .stored  (stored),
    .valid   (tag_valid),
    .ready   (tag_ready),
    .data    (tag_data)
  );

  // Events, by the sector count field
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_event <= 1'b0;
      raw_event <= 1'b0;
      stall_event <= 1'b0;
      empty <= 1'b1;
    end else begin
      coded_event <= accept && tag_data[3:0] < 4'd9;
      raw_event <= accept && tag_data[3:0] == 4'd9;
      stall_event <= tag_valid && !tag_ready;
      empty <= head_valid == 8'd0 && held == 2'd0;
    end
  end

  // The grant is one-hot and never without room: the held count is every granted, staged and
  // buffered tag, and at most three
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert ((grant & (grant - 8'd1)) == 8'd0);
      assert ((choice & (choice - 8'd1)) == 8'd0);
      assert (!(choice != 8'd0 && !room));
      assert ((choice & grant) == 8'd0);
      assert ((choice != 8'd0) == (eligible != 8'd0));
      assert (3'(held) == 3'(level) + 3'(staged_valid) + 3'(grant != 8'd0));
      assert (!(staged_valid && level == 2'd3));
    end
  end
endmodule
