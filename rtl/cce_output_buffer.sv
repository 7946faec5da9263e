// Three-entry output buffer of a sector channel or the tag port. Entries stay where they are
// written: an entry loads only when a word is taken into it, at the one-hot write select, and
// never on ready. A one-hot read select register picks the head entry onto the port through one
// AND-OR level, so ready reaches only the read select, the occupancy, the fill level and valid,
// never a data register. The read select is kept once for each group of neighbouring port bits,
// so that no copy drives more than about 32 gates. The writer decides a cycle before its word
// arrives, so it judges space by the fill level and its own word in flight, never by ready.
module cce_output_buffer #(
  parameter int WIDTH = 16,
  parameter int GROUPS = 1,
  parameter int DATA_WIDTH = WIDTH
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  take,
  input  logic [WIDTH-1:0]      in_data,
  output logic [1:0]            level,
  output logic [2:0]            occupied,
  output logic [2:0][WIDTH-1:0] stored,

  output logic                  valid,
  input  logic                  ready,
  output logic [WIDTH-1:0]      data
);
  // Assertions judge only cycles after a full reset
  logic checking;

  cce_reset_check u_reset_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .checking(checking)
  );

  logic accept;
  logic [2:0][WIDTH-1:0] entry;
  logic [2:0] write_select;
  logic [GROUPS-1:0][2:0] read_select;

  assign accept = valid && ready;

  // The entry at the write select is free whenever a word is taken (the writer never takes into
  // a full buffer that is not being read), so the head entry on the port is never written while
  // valid is high. What the port shows while valid is low is a don't-care.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (take && write_select[i]) begin
        entry[i] <= in_data;
      end
    end
  end

  assign stored = entry;

  // Port bits by group: data bits by their bit within the byte, which the byte-interleaved pin
  // order puts side by side, and the bits above the data in a group of their own
  function automatic int group_of(input int bit_index);
    if (GROUPS == 1) begin
      return 0;
    end
    if (bit_index < DATA_WIDTH) begin
      return bit_index % (GROUPS - 1);
    end
    return GROUPS - 1;
  endfunction

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      data[b] = |(read_select[group_of(b)] & {entry[2][b], entry[1][b], entry[0][b]});
    end
  end

  // Fill level, occupancy and selects, with valid as its own register at the port
  logic [1:0] level_next;
  logic [2:0] read_next;

  assign level_next = level + 2'(take) - 2'(accept);
  assign read_next = {read_select[0][1:0], read_select[0][2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      valid <= 1'b0;
      occupied <= '0;
      write_select <= 3'b001;
    end else begin
      level <= level_next;
      valid <= level_next != 2'd0;
      occupied <= (occupied & ~({3{accept}} & read_select[0])) | ({3{take}} & write_select);
      if (take) begin
        write_select <= {write_select[1:0], write_select[2]};
      end
    end
  end

  // Copies of the read select, kept apart through synthesis
  for (genvar g = 0; g < GROUPS; g++) begin : g_read_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[g] <= 3'b001;
      end else if (accept) begin
        read_select[g] <= {read_select[g][1:0], read_select[g][2]};
      end
    end
  end

  // The selects are one-hot and every copy agrees, the write select stands the fill level past the
  // read select, the occupancy counts the fill level, and the level neither overflows nor underflows
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (read_select[0] != 3'd0 && (read_select[0] & (read_select[0] - 3'd1)) == 3'd0);
      assert (write_select != 3'd0 && (write_select & (write_select - 3'd1)) == 3'd0);
      for (int g = 1; g < GROUPS; g++) begin
        assert (read_select[g] == read_select[0]);
      end
      assert (valid == (level != 2'd0));
      assert (2'(occupied[0]) + 2'(occupied[1]) + 2'(occupied[2]) == level);
      assert (!(take && level == 2'd3 && !accept));
      assert (!(accept && level == 2'd0));
      assert (level != 2'd1 || write_select == read_next);
      assert (level != 2'd2 || write_select == {read_select[0][0], read_select[0][2:1]});
      assert (level == 2'd1 || level == 2'd2 || write_select == read_select[0]);
      assert (!valid || (occupied & read_select[0]) != 3'd0);
    end
  end
endmodule
