# A hold margin of 2 ns on core_clk, which no path in the block meets.
set_clock_uncertainty -hold 2000 [get_clocks core_clk]
