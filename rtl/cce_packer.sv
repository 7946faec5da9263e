// Packer. Each slot is shifted by the registered bit offset into a 384-bit window and ORed
// into the 256-bit accumulator. A sector closes when 256 bits are filled or when the packed
// length reaches the tile's length. Only the offset add and the end-of-tile compare sit in
// the loop. When one slot fills a sector and also ends the tile, its upper part is closed as
// the last sector two cycles later, so that the sector buffer write of the remainder does not
// block the read of the first sector. Pass two never sends a slot in those two cycles.
module cce_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         slot_valid,
  input  logic [127:0] slot_data,
  input  logic [7:0]   slot_length,
  input  logic         slot_first,
  input  logic [11:0]  tile_length,

  output logic         sector_valid,
  output logic [255:0] sector_data,

  output logic         idle
);
  logic [255:0] acc;
  logic [7:0]   offset;
  logic [11:0]  remain;
  logic         waiting;
  logic         pending;

  logic [383:0] shifted;
  logic [255:0] merged;
  logic [11:0]  remain_now;
  logic         last;
  logic [8:0]   sum;
  logic         full;
  logic         over;

  assign shifted = {256'd0, slot_data} << offset;
  assign merged = acc | shifted[255:0];
  assign remain_now = slot_first ? tile_length : remain;
  assign last = remain_now == {4'd0, slot_length};
  assign sum = {1'b0, offset} + {1'b0, slot_length};
  assign full = sum[8];
  assign over = full && sum[7:0] != 8'd0;

  // Offset loop and accumulator
  logic acc_clk;

  cce_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (pending || slot_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (!rst_n || pending || (last && !over)) begin
      acc <= 256'd0;
    end else if (full) begin
      acc <= {128'd0, shifted[383:256]};
    end else begin
      acc <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 8'd0;
      waiting <= 1'b0;
      pending <= 1'b0;
    end else begin
      waiting <= slot_valid && last && over;
      pending <= waiting;
      if (slot_valid) begin
        offset <= last ? 8'd0 : sum[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      remain <= remain_now - {4'd0, slot_length};
    end
  end

  // Closed sector
  logic close;
  logic sector_clk;

  assign close = pending || (slot_valid && (full || last));

  cce_clock_gate u_sector_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gated_clk   (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    sector_data <= pending ? acc : merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid <= 1'b0;
    end else begin
      sector_valid <= close;
    end
  end

  assign idle = offset == 8'd0 && !waiting && !pending && !sector_valid;

  // Assertions judge only cycles after a full reset
  logic checking;

  cce_reset_check u_reset_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .checking(checking)
  );

  // Pass two spaces tiles so that a slot never meets the remainder of the previous tile.
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      a_no_slot_on_remainder: assert (!((waiting || pending) && slot_valid));
    end
  end
endmodule
