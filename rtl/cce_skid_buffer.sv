// Two-entry output buffer. The head register drives the port directly and the second entry
// catches the word taken in a cycle in which the head is not accepted. The writer must look
// only at full, which is a flop, so no ready input reaches the writer's choice.
// The head loads in_data ORed with the second entry, which saves a mux on the widest path,
// so in_data must be zero whenever take is low and the buffer is full.
module cce_skid_buffer #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             take,
  input  logic [WIDTH-1:0] in_data,
  output logic             full,
  output logic [WIDTH-1:0] skid,

  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);
  // Assertions judge only cycles after a full reset
  logic checking;

  cce_reset_check u_reset_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .checking(checking)
  );

  logic accept;
  logic head_load;
  logic skid_load;

  assign accept = valid && ready;
  assign head_load = (take && (!valid || accept)) || (full && accept);
  assign skid_load = take && valid && !accept;

  // Data banks
  // The head's load depends on ready, which arrives late in the cycle, so it selects the D input
  // instead of enabling a clock gate, which is clocked a whole branch ahead of its registers. The
  // second entry is free whenever a word is taken, so it copies every word taken and is read only
  // while full, which keeps ready off the second entry's loads.
  always_ff @(posedge clk) begin
    if (head_load) begin
      data <= in_data | ({WIDTH{full}} & skid);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid <= in_data;
    end
  end

  // Fill state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      full <= 1'b0;
    end else begin
      valid <= full || take || (valid && !accept);
      full <= full ? !accept : skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(take && full));
      assert (take || !full || in_data == '0);
    end
  end
endmodule
