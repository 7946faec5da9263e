// Pass two behind a descriptor as pass one makes it, with widths of 0 to 8 and each slot width
// the sum of its four channel widths
module pass2_descriptor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [63:0]  width_choice,
  input  logic [127:0] desc_pred,
  input  logic [127:0] desc_pointers,
  input  logic [31:0]  desc_counts,
  input  logic [1:0]   desc_planes,
  input  logic [1:0]   desc_anchor_count,
  input  logic         desc_surely_coded,
  input  logic         tile_raw,
  output logic         desc_release,

  input  logic [4:0]   tail,
  output logic         read_request,
  output logic         read_odd,
  output logic [5:0]   read_address,
  input  logic         read_grant,
  input  logic [511:0] color_rdata,
  output logic         slot_free,

  output logic         slot_valid,
  output logic [127:0] slot_data,
  output logic [7:0]   slot_length,
  output logic         slot_first,

  output logic         idle
);
  logic [63:0] desc_widths;
  logic [23:0] desc_slot_widths;

  for (genvar f = 0; f < 16; f++) begin : g_width
    assign desc_widths[4 * f +: 4] = width_choice[4 * f +: 4] > 4'd8 ? 4'd8 : width_choice[4 * f +: 4];
  end
  for (genvar s = 0; s < 4; s++) begin : g_slot_width
    assign desc_slot_widths[6 * s +: 6] = 6'(desc_widths[16 * s +: 4]) + 6'(desc_widths[16 * s + 4 +: 4])
                                        + 6'(desc_widths[16 * s + 8 +: 4]) + 6'(desc_widths[16 * s + 12 +: 4]);
  end

  cce_pass2 u_pass2 (.*);
endmodule
