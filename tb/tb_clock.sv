// Testbench clock source
`timescale 1ns/1ps
module tb_clock (
  output logic clk,
  input  bit   running,
  input  var real period,
  input  var real start_delay
);

  real next_edge = 0.0;

  // Edges are scheduled from an absolute time, so the rounding of each
  // half period to the time precision never accumulates. A stop always
  // completes the high phase in progress.
  initial begin
    clk = 1'b0;
    forever begin
      if (!running) begin
        clk = 1'b0;
        wait (running);
        next_edge = $realtime + start_delay;
      end
      next_edge += period / 2.0;
      #(next_edge - $realtime);
      clk = 1'b1;
      next_edge += period / 2.0;
      #(next_edge - $realtime);
      clk = 1'b0;
    end
  end

endmodule
