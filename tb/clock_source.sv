// Free-running testbench clock with its own phase
`timescale 1ns/1ps
module clock_source #(
  parameter real PERIOD_NS = 1.0,   // 0 takes the period from +period_ns
  parameter real PHASE     = 0.0    // delay of the first rising edge, in periods
) (
  output logic clk
);

  real period;

  initial begin
    clk = 1'b0;
    period = PERIOD_NS;
    if (period == 0.0 && !$value$plusargs("period_ns=%f", period))
      period = 1.0;
    #(period * PHASE);
    forever begin
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 2.0);
    end
  end

endmodule
