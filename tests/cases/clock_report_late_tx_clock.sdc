# tx_clk_3 reaches the die 400 ps late, past the 350 ps insertion limit.
set_clock_latency -source 400 [get_clocks tx_clk_3]
