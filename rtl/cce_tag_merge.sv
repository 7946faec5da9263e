// Tag merge. Each pipe's tags wait in a two-entry buffer, and a pipe's oldest tag may leave
// only after the last sector of its tile has been accepted at a sector port. We count those
// accepted last sectors per pipe, which works because a pipe's last sectors are accepted in
// tile order. The tag port takes tags from the pipes by round robin, and the chosen tag is
// registered once before it joins the output buffer at the pins.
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
  logic [7:0] overflow_head;
  logic [7:0][15:0] landing_word;
  logic [7:0][15:0] overflow_word;
  logic [7:0] grant;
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

      // Same two-entry scheme as the sector buffers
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
      assign move = landing_valid && (overflow_valid ? grant[p] : !grant[p]);

      cce_clock_gate u_overflow_gate (
        .clk        (clk),
        .enable     (move),
        .test_enable(scan_en),
        .gated_clk  (overflow_clk)
      );

      always_ff @(posedge overflow_clk) begin
        overflow <= landing;
      end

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

      assign landing_word[p] = landing;
      assign overflow_word[p] = overflow;
      assign overflow_head[p] = overflow_valid;
      assign head_valid[p] = landing_valid || overflow_valid;
      assign released[p] = last_count != 5'd0;
      assign pipe_tag_ack[p] = ack;

      always_ff @(posedge clk) begin
        if (rst_n && checking) begin
          assert (!(arrived && landing_held));
          assert (!(last_count == 5'd31 && last_accepted[p]));
        end
      end
    end else begin : absent
      assign landing_word[p] = '0;
      assign overflow_word[p] = '0;
      assign overflow_head[p] = 1'b0;
      assign head_valid[p] = 1'b0;
      assign released[p] = 1'b0;
    end
  end

  // Round robin over the released tags
  logic [7:0] eligible;
  logic [7:0] mask;

  assign eligible = {8{room}} & head_valid & released;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      grant[i] = eligible[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i && eligible[j] && (j < i ? mask[j] || !mask[i] : mask[j] && !mask[i])) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (grant != 8'd0) begin
      for (int k = 0; k < 8; k++) begin
        mask[k] <= (grant & ((8'd1 << k) - 8'd1)) != 8'd0;
      end
    end
  end

  // Chosen tag
  logic [15:0] chosen;
  logic [7:0] from_landing;
  logic [7:0] from_overflow;

  assign from_landing = grant & ~overflow_head;
  assign from_overflow = grant & overflow_head;

  always_comb begin
    chosen = '0;
    for (int p = 0; p < 8; p++) begin
      chosen = chosen | ({16{from_landing[p]}} & landing_word[p]) | ({16{from_overflow[p]}} & overflow_word[p]);
    end
  end

  // The chosen tag crosses the strip into a register of its own, and joins the output buffer at the
  // end of the next cycle. The choice counts that tag as already in the buffer, so tag_ready never
  // reaches it.
  logic staged_valid;
  logic [15:0] staged;
  logic [1:0] level;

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

  assign room = 3'(level) + 3'(staged_valid) <= 3'd2;

  // Output buffer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] second;
  logic [15:0] third;
  /* verilator lint_on UNUSEDSIGNAL */

  cce_output_buffer #(
    .WIDTH(16)
  ) u_output (
    .clk    (clk),
    .rst_n  (rst_n),
    .take   (staged_valid),
    .in_data(staged),
    .level  (level),
    .second (second),
    .third  (third),
    .valid  (tag_valid),
    .ready  (tag_ready),
    .data   (tag_data)
  );

  // Events, by the sector count field
  logic accept;

  assign accept = tag_valid && tag_ready;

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
      empty <= head_valid == 8'd0 && !staged_valid && !tag_valid;
    end
  end
endmodule
