// A register that passes its input through, for the registers a proof takes as loaded
(* techmap_celltype = "$dff" *)
module cut_register (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  assign Q = D;
endmodule
