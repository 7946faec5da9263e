// Assertion enable of one unit, for simulation only
module cce_reset_check (
  input  logic clk,
  input  logic rst_n,
  output logic checking
);
  // Assertions judge only cycles after the unit's reset has been low for five cycles in a row.
  // From a random start, the synchronizer and fan-out registers can pass up to four random
  // reset cycles to a pipe before the reset port's value arrives, which resets some units and
  // not others. Nothing but assertions reads the flag, so synthesis removes it.
  logic [2:0] low_cycles = 3'd0;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd5) begin
      low_cycles <= low_cycles + 3'd1;
    end
    if (low_cycles == 3'd4 && !rst_n) begin
      armed <= 1'b1;
    end
  end

  assign checking = armed;
endmodule
