source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl

load_stage 4_cts {slow fast}
set_wire_values
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Memory pin columns
# A via on a register file's M4 pin puts its landing next to the supply stripe that starts 48 nm
# inside the macro. M5 is closed over the column of pins, so the router reaches them along M4.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set left [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $memory_pin_keepout}]
  set right [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $memory_pin_keepout}]
  set bottom [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
  set top [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
  create_obstruction -region [list $left $bottom $right $top] -layer M5
}

# Global route
# M2 and M3 carry the pin access of the cells, so they get the least room for through wires.
# The chip's bus stripes on M7 are routing obstructions from the floorplan on.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/5_route_congestion.rpt

# Repair on global routes
# Hold is left to the tree stage and to the repair on extracted wires after routing. Global routes
# put the registers' clock about 90 ps later than the extracted wires do (mean 407 against 319 ps at
# the slow corner), and hold repair on them padded some 3,000 paths against skews that never came.
# The scan enable and the other test ports are constant in functional mode, and repair leaves their
# nets alone unless told.
# The scan enable's leaf nets came out of routing 4% over the slew limit where global routes had
# them just under it, so the repair keeps a margin.
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin 10 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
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
# The taps stay where the floorplan put them. The channels between partitions have no rows.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $results_dir/5_route_drc.rpt
check_antennas -report_file $results_dir/5_route_antenna.rpt

save_stage 5_route
