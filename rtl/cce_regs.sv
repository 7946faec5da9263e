// Control, status and event counters, read and written by the core side of the AHB crossing.
// A counter write clears the counter, and an event in the same cycle is still counted.
module cce_regs #(
  parameter int PIPES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access,
  input  logic             write,
  input  logic [9:0]       address,
  input  logic             write_data,
  output logic [31:0]      read_data,

  input  logic [PIPES-1:0] pipe_idle,
  input  logic             dist_idle,
  input  logic             merge_empty,
  input  logic             tag_merge_empty,

  input  logic             framing_error_event,
  input  logic             tile_in_event,
  input  logic             coded_event,
  input  logic             raw_event,
  input  logic             sector0_event,
  input  logic             sector1_event,
  input  logic             input_stall_event,
  input  logic             sector_stall_event,
  input  logic             tag_stall_event
);
  // Word addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam int FIRST_COUNTER = 2;
  localparam int COUNTERS = 8;

  logic count_enable;
  logic [7:0] idle_flags;
  logic block_idle;

  // Status
  always_ff @(posedge clk) begin
    idle_flags <= 8'(pipe_idle);
    block_idle <= &pipe_idle && dist_idle && merge_empty && tag_merge_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (access && write && address == CTRL) begin
      count_enable <= write_data;
    end
  end

  // Counters, in address order
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0][31:0] counter;

  assign events = {
    sector_stall_event || tag_stall_event,
    input_stall_event,
    sector1_event,
    sector0_event,
    raw_event,
    coded_event,
    tile_in_event,
    framing_error_event
  };

  for (genvar i = 0; i < COUNTERS; i++) begin : count
    logic [31:0] value;
    logic clear;
    logic increment;

    assign clear = access && write && address == 10'(FIRST_COUNTER + i);
    assign increment = count_enable && events[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= 32'(increment);
      end else begin
        value <= value + 32'(increment);
      end
    end

    assign counter[i] = value;
  end

  // Read data, held until the next access
  logic [31:0] read_value;

  always_comb begin
    read_value = {32{address == CTRL}} & {31'd0, count_enable};
    read_value = read_value | ({32{address == STATUS}} & {12'd0, 4'(PIPES), idle_flags, 7'd0, block_idle});
    for (int i = 0; i < COUNTERS; i++) begin
      read_value = read_value | ({32{address == 10'(FIRST_COUNTER + i)}} & counter[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end
endmodule
