// Encoder pipe, the partition placed PIPES times in the block
module cce_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [7:0]   in_id,
  input  logic [543:0] in_data,
  output logic         in_credit,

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
  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input and arrays
  logic         write_valid;
  logic [1:0]   write_beat;
  logic [511:0] write_color;
  logic [55:0]  write_pointer;
  logic [4:0]   tail;
  logic         pass1_request;
  logic [5:0]   pass1_address;
  logic         pass1_grant;
  logic         pass2_request;
  logic         pass2_odd;
  logic [5:0]   pass2_address;
  logic         pass2_grant;
  logic         slot_free;
  logic         color_even_ce;
  logic         color_odd_ce;
  logic         color_we;
  logic [5:0]   color_address;
  logic         pointer_ce;
  logic         pointer_we;
  logic [5:0]   pointer_address;
  logic [511:0] color_rdata;
  logic [55:0]  pointer_rdata;
  logic         in_idle;

  cce_pipe_in u_pipe_in (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_id              (in_id),
    .in_data            (in_data),
    .in_credit          (in_credit),
    .write_valid        (write_valid),
    .write_beat         (write_beat),
    .write_color        (write_color),
    .write_pointer      (write_pointer),
    .tail               (tail),
    .pass1_request      (pass1_request),
    .pass1_address      (pass1_address),
    .pass1_grant        (pass1_grant),
    .pass2_request      (pass2_request),
    .pass2_odd          (pass2_odd),
    .pass2_address      (pass2_address),
    .pass2_grant        (pass2_grant),
    .slot_free          (slot_free),
    .color_even_ce      (color_even_ce),
    .color_odd_ce       (color_odd_ce),
    .color_we           (color_we),
    .color_address      (color_address),
    .pointer_ce         (pointer_ce),
    .pointer_we         (pointer_we),
    .pointer_address    (pointer_address),
    .idle               (in_idle)
  );

  cce_sram_64x256 u_color_even (
    .clk   (clk),
    .ce    (color_even_ce),
    .we    (color_we),
    .addr  (color_address),
    .wdata (write_color[255:0]),
    .rdata (color_rdata[255:0])
  );

  cce_sram_64x256 u_color_odd (
    .clk   (clk),
    .ce    (color_odd_ce),
    .we    (color_we),
    .addr  (color_address),
    .wdata (write_color[511:256]),
    .rdata (color_rdata[511:256])
  );

  cce_sram_64x28 u_pointer_even (
    .clk   (clk),
    .ce    (pointer_ce),
    .we    (pointer_we),
    .addr  (pointer_address),
    .wdata (write_pointer[27:0]),
    .rdata (pointer_rdata[27:0])
  );

  cce_sram_64x28 u_pointer_odd (
    .clk   (clk),
    .ce    (pointer_ce),
    .we    (pointer_we),
    .addr  (pointer_address),
    .wdata (write_pointer[55:28]),
    .rdata (pointer_rdata[55:28])
  );

  // Pass one
  logic         space_ok;
  logic         reserve;
  logic         desc_release;
  logic         desc_valid;
  logic [63:0]  desc_widths;
  logic [23:0]  desc_slot_widths;
  logic [127:0] desc_pred;
  logic [127:0] desc_pointers;
  logic [31:0]  desc_counts;
  logic [1:0]   desc_planes;
  logic [1:0]   desc_anchor_count;
  logic         desc_surely_coded;
  logic         tile_raw;
  logic [11:0]  tile_length;
  logic         tag_push;
  logic [15:0]  tag_push_data;
  logic         pass1_idle;

  cce_pass1 u_pass1 (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .write_valid        (write_valid),
    .write_beat         (write_beat),
    .write_color        (write_color),
    .write_pointer      (write_pointer[47:0]),
    .tail               (tail),
    .color_rdata        (color_rdata),
    .pointer_rdata      (pointer_rdata[47:0]),
    .read_request       (pass1_request),
    .read_address       (pass1_address),
    .read_grant         (pass1_grant),
    .space_ok           (space_ok),
    .reserve            (reserve),
    .desc_release       (desc_release),
    .desc_valid         (desc_valid),
    .desc_widths        (desc_widths),
    .desc_slot_widths   (desc_slot_widths),
    .desc_pred          (desc_pred),
    .desc_pointers      (desc_pointers),
    .desc_counts        (desc_counts),
    .desc_planes        (desc_planes),
    .desc_anchor_count  (desc_anchor_count),
    .desc_surely_coded  (desc_surely_coded),
    .tile_raw           (tile_raw),
    .tile_length        (tile_length),
    .tag_push           (tag_push),
    .tag_data           (tag_push_data),
    .idle               (pass1_idle)
  );

  // Pass two
  logic         slot_valid;
  logic [127:0] slot_data;
  logic [7:0]   slot_length;
  logic         slot_first;
  logic         pass2_idle;

  cce_pass2 u_pass2 (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_widths        (desc_widths),
    .desc_slot_widths   (desc_slot_widths),
    .desc_pred          (desc_pred),
    .desc_pointers      (desc_pointers),
    .desc_counts        (desc_counts),
    .desc_planes        (desc_planes),
    .desc_anchor_count  (desc_anchor_count),
    .desc_surely_coded  (desc_surely_coded),
    .tile_raw           (tile_raw),
    .desc_release       (desc_release),
    .tail               (tail),
    .read_request       (pass2_request),
    .read_odd           (pass2_odd),
    .read_address       (pass2_address),
    .read_grant         (pass2_grant),
    .color_rdata        (color_rdata),
    .slot_free          (slot_free),
    .slot_valid         (slot_valid),
    .slot_data          (slot_data),
    .slot_length        (slot_length),
    .slot_first         (slot_first),
    .idle               (pass2_idle)
  );

  // Packer
  logic         sector_valid;
  logic [255:0] sector_data;
  logic         packer_idle;

  cce_packer u_packer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid),
    .slot_data    (slot_data),
    .slot_length  (slot_length),
    .slot_first   (slot_first),
    .tile_length  (tile_length),
    .sector_valid (sector_valid),
    .sector_data  (sector_data),
    .idle         (packer_idle)
  );

  // Sector buffer and output
  logic         buffer_ce;
  logic         buffer_we;
  logic [5:0]   buffer_address;
  logic [255:0] buffer_rdata;
  logic         out_idle;

  cce_sram_64x256 u_sector_buffer (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_address),
    .wdata (sector_data),
    .rdata (buffer_rdata)
  );

  cce_sector_out u_sector_out (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .sector_valid   (sector_valid),
    .reserve        (reserve),
    .space_ok       (space_ok),
    .tag_push       (tag_push),
    .tag_in         (tag_push_data),
    .buffer_ce      (buffer_ce),
    .buffer_we      (buffer_we),
    .buffer_address (buffer_address),
    .buffer_rdata   (buffer_rdata),
    .sec_valid      (sec_valid),
    .sec_id         (sec_id),
    .sec_index      (sec_index),
    .sec_last       (sec_last),
    .sec_data       (sec_data),
    .sec_credit     (sec_credit),
    .tag_valid      (tag_valid),
    .tag_data       (tag_data),
    .tag_ack        (tag_ack),
    .idle           (out_idle)
  );

  // Status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= in_idle && pass1_idle && pass2_idle && packer_idle && out_idle;
    end
  end
endmodule
