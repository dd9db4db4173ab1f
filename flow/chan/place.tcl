source [file dirname [info script]]/../common.tcl
source $flow_dir/chan/setup.tcl
source $flow_dir/chan/abstract.tcl

load_stage 2_pdn
set_wire_values
set timed [file exists $::env(SDC)]
if {$timed} {
  read_sdc $::env(SDC)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Global placement
set placer_options [list -density $placement_density -routability_driven]
if {$timed} {
  lappend placer_options -timing_driven
}
global_placement {*}$placer_options

# Scan chains
source $flow_dir/scan_stitch.tcl

# Scan enable tree
# The port drives every scan flop, and repair builds a tree only behind a cell.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered

# Port buffers
# buffer_ports leaves out the clocks and the inputs under case analysis. The test ports get theirs
# here, and the clock ports theirs once the trees are built.
buffer_ports -inputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [lindex $loads 0]])} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell $port_buffer \
    -buffer_name ${name}_port_buffer -net_name ${name}_port
}

# Electrical repair and legal placement
# The test ports are constant in functional mode, and repair leaves such nets alone unless told.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
write_verilog $results_dir/3_place.v
write_partition_abstract $results_dir/$design.lef
report_stage 3_place
if {$timed} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}
