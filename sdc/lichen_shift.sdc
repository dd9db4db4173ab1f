# Lichen top level, scan shift mode (ps, fF)

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach lane_group {0 1 2 3} {
    create_clock -name rx_clk_$lane_group -period 1000 [get_ports rx_clk_$lane_group]
    create_clock -name tx_clk_$lane_group -period 1000 [get_ports tx_clk_$lane_group]
}
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# The root muxes select test_clk in every domain, and the resets bypass their synchronizers. The
# functional clocks may keep running from the PHY and the PLL, but reach no register.
# scan_en is left free, so capture paths between the domains and into the partitions are timed as well
# as the chains.
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every other port, test_clk
# The delays count from the mean test_clk arrival at the registers. -add_delay lets the layout flow
# hold this mode beside the functional one in one session, where the functional delays stay.
set test_inputs [delete_from_list [all_inputs -no_clocks] [get_ports test_mode]]
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -add_delay -max 4000 $test_inputs
set_input_delay {*}$test_outside -add_delay -min 0 $test_inputs
set_output_delay {*}$test_outside -add_delay -max 4000 [all_outputs]
set_output_delay {*}$test_outside -add_delay -min 0 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has a typical view only, so it gets twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
