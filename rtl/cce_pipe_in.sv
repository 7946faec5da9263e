// Pipe input stage. Each beat is registered, its fragment counts are taken from the pointers,
// and it is written into the four arrays at {tile slot, beat}. This unit also owns the array
// ports of the color and pointer arrays: writes win, then pass two, then pass one, which needs
// both color arrays in the same cycle.
module cce_pipe_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [7:0]   in_id,
  input  logic [543:0] in_data,
  output logic         in_credit,

  // Write side seen by pass one
  output logic         write_valid,
  output logic [1:0]   write_beat,
  output logic [511:0] write_color,
  output logic [55:0]  write_pointer,
  output logic [4:0]   tail,

  // Read requests
  input  logic         pass1_request,
  input  logic [5:0]   pass1_address,
  output logic         pass1_grant,
  input  logic         pass2_request,
  input  logic         pass2_odd,
  input  logic [5:0]   pass2_address,
  output logic         pass2_grant,
  input  logic         slot_free,

  // Arrays
  output logic         color_even_ce,
  output logic         color_odd_ce,
  output logic         color_we,
  output logic [5:0]   color_address,
  output logic         pointer_ce,
  output logic         pointer_we,
  output logic [5:0]   pointer_address,

  output logic         idle
);
  logic         beat_valid;
  logic         beat_first;
  logic [543:0] beat_data;
  logic [7:0]   tile_id;
  logic [1:0]   beat_count;
  logic         beat_clk;

  // Input register
  cce_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
    beat_first <= in_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  logic id_clk;

  cce_clock_gate u_id_gate (
    .clk         (clk),
    .enable      (in_valid && in_first),
    .test_enable (scan_en),
    .gated_clk   (id_clk)
  );

  always_ff @(posedge id_clk) begin
    tile_id <= in_id;
  end

  // Beat position; a first beat restarts the slot
  assign write_beat = beat_first ? 2'd0 : beat_count;
  assign write_valid = beat_valid && (beat_first || beat_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      tail <= 5'd0;
    end else if (write_valid) begin
      beat_count <= write_beat + 2'd1;
      if (write_beat == 2'd3) begin
        tail <= tail + 5'd1;
      end
    end
  end

  // Array words
  logic [1:0] count_minus_one [4];

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [7:0] pointers;
    logic       high;

    assign pointers = beat_data[136 * p + 128 +: 8];
    assign high = pointers[1] | pointers[3] | pointers[5] | pointers[7];
    assign count_minus_one[p][1] = high;
    assign count_minus_one[p][0] = high
      ? (pointers[1] & pointers[0]) | (pointers[3] & pointers[2])
        | (pointers[5] & pointers[4]) | (pointers[7] & pointers[6])
      : pointers[0] | pointers[2] | pointers[4] | pointers[6];

    assign write_color[128 * p +: 128] = beat_data[136 * p +: 128];
  end

  assign write_pointer[27:0] = {tile_id, count_minus_one[1], count_minus_one[0],
                                beat_data[264 +: 8], beat_data[128 +: 8]};
  assign write_pointer[55:28] = {tile_id, count_minus_one[3], count_minus_one[2],
                                 beat_data[536 +: 8], beat_data[400 +: 8]};

  // Arbitration
  logic [5:0] write_address;

  assign write_address = {tail[3:0], write_beat};
  assign pass2_grant = pass2_request && !write_valid;
  assign pass1_grant = pass1_request && !write_valid && !pass2_request;

  assign color_we = write_valid;
  assign color_even_ce = write_valid || (pass2_grant && !pass2_odd) || pass1_grant;
  assign color_odd_ce = write_valid || (pass2_grant && pass2_odd) || pass1_grant;
  assign color_address = write_valid ? write_address
                       : pass2_request ? pass2_address : pass1_address;

  assign pointer_we = write_valid;
  assign pointer_ce = write_valid || pass1_grant;
  assign pointer_address = write_valid ? write_address : pass1_address;

  // Slot credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= slot_free;
    end
  end

  assign idle = !beat_valid && beat_count == 2'd0;
endmodule
