source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl

load_stage 2_pdn
set block [ord::get_db_block]
set_wire_values
set timed [file exists $::env(SDC)]
if {$timed} {
  read_sdc $::env(SDC)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Global placement
# The first pass keeps each store's logic on its side and runs without timing, whose buffers would
# belong to no side. The sides are then dropped, so that buffers from timing, repair and the clock
# tree can go anywhere, and a second pass goes on from these places with timing.
global_placement -density $placement_density -routability_driven

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set placer_options [list -incremental -density $placement_density -routability_driven]
if {$timed} {
  lappend placer_options -timing_driven
}
global_placement {*}$placer_options

# Scan chains
source $flow_dir/scan_stitch.tcl

# Scan enable tree
# The port drives every scan flop, and repair builds a tree only behind a cell.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
report_stage 3_place
if {$timed} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}
