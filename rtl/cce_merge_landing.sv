// Three-entry sector buffer of one pipe in a column stage. The landing register loads straight
// from the pipe's port registers, and a landing sector that does not leave moves on to the first
// free overflow register. The pipe holds three credits, so the landing register is free whenever a
// sector can arrive. Each sector that leaves returns a credit.
module cce_merge_landing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [268:0] in_word,
  output logic         credit,

  output logic         head_valid,
  output logic         head_first,
  output logic [268:0] head_word,
  input  logic         leave,
  output logic         occupied_next
);
  // Sector word: id, index, last, data
  localparam int SECTOR_BITS = 269;
  localparam int INDEX_LSB = 257;

  logic [SECTOR_BITS-1:0] landing;
  logic [SECTOR_BITS-1:0] older;
  logic [SECTOR_BITS-1:0] newer;
  logic landing_first;
  logic older_first;
  logic newer_first;
  logic arrived;
  logic landing_held;
  logic landing_valid;
  logic older_valid;
  logic newer_valid;

  // Overflow order: older leaves first, then newer, then the landing register
  logic older_load;
  logic newer_load;
  logic older_valid_next;
  logic newer_valid_next;
  logic landing_held_next;

  assign landing_valid = arrived || landing_held;

  always_comb begin
    older_load = 1'b0;
    newer_load = 1'b0;
    older_valid_next = older_valid;
    newer_valid_next = newer_valid;
    landing_held_next = 1'b0;
    if (leave && older_valid) begin
      older_load = newer_valid || landing_valid;
      newer_load = newer_valid && landing_valid;
      older_valid_next = newer_valid || landing_valid;
      newer_valid_next = newer_valid && landing_valid;
    end else if (!leave && landing_valid) begin
      older_load = !older_valid;
      newer_load = older_valid && !newer_valid;
      older_valid_next = 1'b1;
      newer_valid_next = older_valid;
      landing_held_next = older_valid && newer_valid;
    end
  end

  // Data banks
  logic landing_clk;
  logic older_clk;
  logic newer_clk;

  cce_clock_gate u_landing_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (landing_clk)
  );

  cce_clock_gate u_older_gate (
    .clk        (clk),
    .enable     (older_load),
    .test_enable(scan_en),
    .gated_clk  (older_clk)
  );

  cce_clock_gate u_newer_gate (
    .clk        (clk),
    .enable     (newer_load),
    .test_enable(scan_en),
    .gated_clk  (newer_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing <= in_word;
    landing_first <= in_word[INDEX_LSB +: 4] == 4'd0;
  end

  always_ff @(posedge older_clk) begin
    older <= newer_valid ? newer : landing;
    older_first <= newer_valid ? newer_first : landing_first;
  end

  always_ff @(posedge newer_clk) begin
    newer <= landing;
    newer_first <= landing_first;
  end

  // Fill state and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      landing_held <= 1'b0;
      older_valid <= 1'b0;
      newer_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      arrived <= in_valid;
      landing_held <= landing_held_next;
      older_valid <= older_valid_next;
      newer_valid <= newer_valid_next;
      credit <= leave;
    end
  end

  assign head_valid = older_valid || landing_valid;
  assign head_first = older_valid ? older_first : landing_first;
  assign head_word = older_valid ? older : landing;
  assign occupied_next = in_valid || older_valid_next || landing_held_next;

  // Assertions judge only cycles after a full reset
  logic checking;

  cce_reset_check u_reset_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .checking(checking)
  );

  // Three credits, so a sector never arrives while the landing register is held
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(in_valid && landing_held_next));
      assert (!(leave && !head_valid));
      assert (!(newer_valid && !older_valid));
    end
  end
endmodule
