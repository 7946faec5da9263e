// Checks bound into the pipes for the bench runs, one for each survivor that the bench cannot see

// The pipe's idle flag against the same flag without pass two's term (mutant 6)
module pipe_idle_check (
  input logic clk,
  input logic reset_n,
  input logic idle,
  input logic in_idle,
  input logic pass1_idle,
  input logic pass2_idle,
  input logic packer_idle,
  input logic out_idle
);
  logic   idle_without_pass2;
  logic   started = 1'b0;
  longint cycles = 0;
  longint pass2_busy = 0;
  longint differences = 0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_without_pass2 <= 1'b0;
    end else begin
      idle_without_pass2 <= in_idle && pass1_idle && packer_idle && out_idle;
    end
  end

  // Both flags are registers, so they are compared as they leave the edge before.
  always_ff @(posedge clk) begin
    if (started) begin
      cycles++;
      if (!pass2_idle) pass2_busy++;
      if (idle !== idle_without_pass2) begin
        differences++;
        if (differences <= 5)
          $display("SURVIVOR MISS pipe_idle at %0t in %m: idle %b, without pass two %b", $time, idle,
                   idle_without_pass2);
      end
    end
    if (!reset_n) started <= 1'b1;
  end

  final $display("SURVIVOR CHECK pipe_idle %m: %0d cycles, %0d with pass two busy, %0d differences",
                 cycles, pass2_busy, differences);
endmodule

// Pass two's raw tail register against a copy loaded at every raw issue, at each read (mutant 101)
module raw_tail_check (
  input logic         clk,
  input logic         raw_issue,
  input logic [2:0]   word_index,
  input logic         odd_second,
  input logic [255:0] word,
  input logic [7:0]   raw_tail
);
  logic [7:0] tail_every_issue;
  longint     reads = 0;
  longint     differences = 0;

  always_ff @(posedge clk) begin
    if (raw_issue) begin
      tail_every_issue <= word[255:248];
    end
  end

  always_ff @(posedge clk) begin
    if (raw_issue && word_index[0] && !odd_second) begin
      reads++;
      if (raw_tail !== tail_every_issue) begin
        differences++;
        if (differences <= 5)
          $display("SURVIVOR MISS raw_tail at %0t in %m: read %02h, loaded at every issue %02h", $time,
                   raw_tail, tail_every_issue);
      end
    end
  end

  final $display("SURVIVOR CHECK raw_tail %m: %0d reads, %0d differences", reads, differences);
endmodule

bind cce_pipe pipe_idle_check u_pipe_idle_check (.*);
bind cce_pass2 raw_tail_check u_raw_tail_check (.*);
