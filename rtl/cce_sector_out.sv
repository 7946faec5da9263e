// Sector output. Closed sectors are written into the 64-entry sector buffer and read back in
// order, one per sector credit, into the output register. Tile tags wait in an eight-entry
// queue and go out once the tile's last sector has been sent. Pass one reserves nine buffer
// entries and one queue entry before it hands a tile to pass two, and the unused entries come
// back with the tag.
module cce_sector_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sector_valid,
  input  logic         reserve,
  output logic         space_ok,
  input  logic         tag_push,
  input  logic [15:0]  tag_in,

  output logic         buffer_ce,
  output logic         buffer_we,
  output logic [5:0]   buffer_address,
  input  logic [255:0] buffer_rdata,

  output logic         sec_valid,
  output logic [7:0]   sec_id,
  output logic [3:0]   sec_index,
  output logic         sec_last,
  output logic [255:0] sec_data,
  input  logic         sec_credit,

  output logic         tag_valid,
  output logic [15:0]  tag_data,
  input  logic         tag_ack,

  output logic         idle
);
  logic       credit_in;
  logic       ack_in;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;
  logic [6:0] free;
  logic [3:0] tile_credits;
  logic [1:0] sector_credits;
  logic [1:0] tag_credits;

  // Credit inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      ack_in <= 1'b0;
    end else begin
      credit_in <= sec_credit;
      ack_in <= tag_ack;
    end
  end

  // Tag queue
  logic [15:0] queue [8];
  logic [2:0]  push_pointer;
  logic [2:0]  send_pointer;
  logic [2:0]  tag_pointer;
  logic [3:0]  tags_ready;
  logic [3:0]  index;
  logic [7:0]  head_id;
  logic [3:0]  head_sectors;

  always_ff @(posedge clk) begin
    if (tag_push) begin
      queue[push_pointer] <= tag_in;
    end
  end

  assign head_id = queue[send_pointer][15:8];
  assign head_sectors = queue[send_pointer][3:0];

  // Sector reads; the buffer write always wins the port
  logic read;
  logic read_last;
  logic tag_send;

  assign read = !sector_valid && stored != 7'd0 && (sector_credits != 2'd0 || credit_in);
  assign read_last = index == head_sectors - 4'd1;
  assign tag_send = tags_ready != 4'd0 && (tag_credits != 2'd0 || ack_in);

  assign buffer_ce = sector_valid || read;
  assign buffer_we = sector_valid;
  assign buffer_address = sector_valid ? write_pointer : read_pointer;
  assign space_ok = free >= 7'd9 && tile_credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      free <= 7'd64;
      tile_credits <= 4'd8;
      sector_credits <= 2'd3;
      tag_credits <= 2'd2;
      push_pointer <= 3'd0;
      send_pointer <= 3'd0;
      tag_pointer <= 3'd0;
      tags_ready <= 4'd0;
      index <= 4'd0;
    end else begin
      if (sector_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
        index <= read_last ? 4'd0 : index + 4'd1;
        if (read_last) begin
          send_pointer <= send_pointer + 3'd1;
        end
      end
      stored <= stored + 7'(sector_valid) - 7'(read);
      free <= free + 7'(read) - (reserve ? 7'd9 : 7'd0)
            + (tag_push ? 7'd9 - 7'(tag_in[3:0]) : 7'd0);
      tile_credits <= tile_credits - 4'(reserve) + 4'(tag_send);
      sector_credits <= sector_credits - 2'(read) + 2'(credit_in);
      tag_credits <= tag_credits - 2'(tag_send) + 2'(ack_in);
      if (tag_push) begin
        push_pointer <= push_pointer + 3'd1;
      end
      if (tag_send) begin
        tag_pointer <= tag_pointer + 3'd1;
      end
      tags_ready <= tags_ready + 4'(sec_valid && sec_last) - 4'(tag_send);
    end
  end

  // Output registers
  logic       read_valid;
  logic [7:0] read_id;
  logic [3:0] read_index;
  logic       read_is_last;
  logic       data_clk;

  always_ff @(posedge clk) begin
    if (read) begin
      read_id <= head_id;
      read_index <= index;
      read_is_last <= read_last;
    end
  end

  cce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sec_data <= buffer_rdata;
    sec_id <= read_id;
    sec_index <= read_index;
    sec_last <= read_is_last;
  end

  always_ff @(posedge clk) begin
    if (tag_send) begin
      tag_data <= queue[tag_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      sec_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      read_valid <= read;
      sec_valid <= read_valid;
      tag_valid <= tag_send;
    end
  end

  assign idle = stored == 7'd0 && free == 7'd64 && tile_credits == 4'd8 && tags_ready == 4'd0
             && !read_valid && !sec_valid && !tag_valid
             && sector_credits == 2'd3 && tag_credits == 2'd2;

  // Assertions judge only cycles after a full reset
  logic checking;

  cce_reset_check u_reset_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .checking(checking)
  );

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      a_credits: assert (!(sector_credits == 2'd3 && credit_in && !read) && tag_credits <= 2'd2);
      a_buffer: assert (stored <= 7'd64 && free <= 7'd64 && tile_credits <= 4'd8);
      a_single_port: assert (!(sector_valid && read));
    end
  end
endmodule
