// Core side of the register crossing. It follows the synchronized request, performs one
// register access on each rising edge and raises the acknowledge until the request falls.
// Neither reset clears it, so a handshake in flight always completes.
module cce_ahb_core (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset_n,

  input  logic        request,
  input  logic [9:0]  held_address,
  input  logic        held_write,
  input  logic        held_write_data,
  output logic        acknowledge,
  output logic        access_error,

  output logic        access,
  output logic [9:0]  address,
  output logic        write,
  output logic        write_data
);
  logic request_sync;
  logic request_seen;
  logic request_rise;
  logic capture_clk;

  cce_sync u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  assign request_rise = request_sync && !request_seen;

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
    access <= request_rise;
    acknowledge <= request_sync && (acknowledge || access);
  end

  // Held data is stable while the request is high
  cce_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (request_rise),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= held_address;
    write <= held_write;
    write_data <= held_write_data;
  end

  // The core reset state is sampled with the access
  always_ff @(posedge clk) begin
    if (access) begin
      access_error <= !core_reset_n;
    end
  end
endmodule
