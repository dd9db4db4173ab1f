# Channel partition, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# The root muxes select the functional clocks and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low in functional mode only; shift mode times it.
set_case_analysis 0 [get_ports scan_en]
# No tester drives test_clk or scan_in in functional mode.
set_case_analysis 0 [get_ports test_clk]
set_case_analysis 0 [get_ports scan_in*]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# north edge to the top, core_clk
# Every north-edge port is registered on both sides. The top's launch or capture register, its wires across
# the strip and the partition pin take 600 ps, and the partition keeps 400 ps for its port buffer and register.
set north_inputs [get_ports -filter "direction == input" {chan_id* txc_* rxc_phase* delivered_count* deliver_next*}]
set north_outputs [get_ports -filter "direction == output" {txc_free rxc_* peer_* lane_locked* rx_aligned rx_crc_error rx_seq_drop}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 600 $north_inputs
set_input_delay {*}$core_outside -min 20 $north_inputs
set_output_delay {*}$core_outside -max 600 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# PHY receive, against the rx_clk pin
set phy_receive [get_ports {phy_rx_data* phy_rx_valid*}]
set_input_delay -clock rx_clk -max 550 $phy_receive
set_input_delay -clock rx_clk -min 100 $phy_receive

# PHY transmit, against the tx_clk pin
set phy_transmit [get_ports phy_tx_data*]
set_output_delay -clock tx_clk -max 450 $phy_transmit
set_output_delay -clock tx_clk -min -40 $phy_transmit

# crossings
# The three clocks have no phase relation. Every crossing is a synchronized Johnson or Gray pointer, a
# reset synchronizer, or FIFO storage that is read only after its pointer has passed two stages, so each
# is bounded to one core cycle and has no hold check.
# Write pointers and lane storage of the elastic FIFOs, rx_clk into core_clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Read pointers of the elastic FIFOs, core_clk into rx_clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Write pointers and storage of the transmit FIFOs, core_clk into tx_clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Read pointers of the transmit FIFOs, tx_clk into core_clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# resets
# Each reset port is asserted asynchronously into the clear pins of its reset synchronizers, which release
# it two clocks later in their own domain. The assertion is bounded to one core cycle, with no hold check.
set reset_ports [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# test ports
# The chains are stitched in functional mode too, but scan_out only carries data while shifting, so the
# ports get a nominal delay and no check.
set_output_delay -clock core_clk 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
