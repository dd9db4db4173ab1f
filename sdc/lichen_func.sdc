# Lichen top level, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach lane_group {0 1 2 3} {
    create_clock -name rx_clk_$lane_group -period 1000 [get_ports rx_clk_$lane_group]
    create_clock -name tx_clk_$lane_group -period 1000 [get_ports tx_clk_$lane_group]
}
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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

# switch core, core_clk
set switch_inputs [get_ports -filter "direction == input" sw_*]
set switch_outputs [get_ports -filter "direction == output" sw_*]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 $switch_inputs
set_input_delay {*}$core_outside -min 0 $switch_inputs
set_output_delay {*}$core_outside -max 500 $switch_outputs
set_output_delay {*}$core_outside -min 0 $switch_outputs

# PHY receive and transmit, against each partition's rx_clk and tx_clk pins
foreach lane_group {0 1 2 3} {
    set phy_receive [get_ports "phy_rx_data_$lane_group* phy_rx_valid_$lane_group*"]
    set_input_delay -clock rx_clk_$lane_group -max 550 $phy_receive
    set_input_delay -clock rx_clk_$lane_group -min 100 $phy_receive
    set phy_transmit [get_ports phy_tx_data_$lane_group*]
    set_output_delay -clock tx_clk_$lane_group -max 450 $phy_transmit
    set_output_delay -clock tx_clk_$lane_group -min -40 $phy_transmit
}

# register port, cfg_clk
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 5000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 5000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# crossings
# The register port crosses into core_clk by a request and a done level, each through a two-stage
# synchronizer, while address, write data and read data are held. Both directions are bounded to one
# core cycle and have no hold check.
# Request, address and write data, cfg_clk into core_clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Done level and read data, core_clk into cfg_clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# resets
# Each reset port is asserted asynchronously into the clear pins of its reset synchronizers, at this level
# and in the partitions, which release it two clocks later in their own domain. The assertion is bounded to
# one core cycle, with no hold check.
set reset_ports [get_ports {core_rst_n rx_rst_n_* tx_rst_n_* cfg_rst_n}]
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
# The register file has a typical view only, so it gets twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
