// Two-flop synchronizer of the core reset
module cce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);
  logic first_stage;
  logic second_stage;

  // Plain flops without asynchronous reset, because the kit's scan flops have none
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // Test mode holds the reset inactive
  assign rst_n_sync = second_stage | scan_mode;
endmodule
