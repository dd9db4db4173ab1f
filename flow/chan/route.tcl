source [file dirname [info script]]/../common.tcl
source $flow_dir/chan/setup.tcl
source $flow_dir/chan/modes.tcl

load_stage 4_cts {slow fast}
set_wire_values
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Global route
# M2 and M3 carry the pin access of the cells, so they get the least room for through wires.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/5_route_congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin

# Shift mode hold
add_shift_mode
estimate_parasitics -global_routing
repair_shift_hold $hold_margin

# Slew after the shift hold cells
# The hold cells of mode shift load the scan enable nets, which then broke the slew limit at the
# SE pins (0.55 ns against 0.32 ns at SS) with no later repair to catch it.
repair_design -case_ports -slew_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
report_timing_stage 5_global_route {slow fast}

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the check has nothing to find.
check_antennas -report_file $results_dir/5_route_antenna.rpt

# Fill
# Decap and filler cells go in before detailed routing, so the router sees their supply pins.
# The taps stay where the floorplan put them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $results_dir/5_route_drc.rpt
check_antennas -report_file $results_dir/5_route_antenna.rpt

save_stage 5_route
