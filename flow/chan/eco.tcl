source [file dirname [info script]]/../common.tcl
source $flow_dir/chan/setup.tcl

load_stage 6_final {slow fast}
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Sign-off's parasitics, one file a corner
read_spef -corner slow $::env(SPEF_DIR)/$::env(SLOW_SPEF)
read_spef -corner fast $::env(SPEF_DIR)/$::env(FAST_SPEF)
report_timing_stage 7_eco_start {slow fast}

# Pins and places of every signal net, to find what the repair touched
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes $block]

# Repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# New routes for the touched nets
set touched 0
dict for {name pins} [net_shapes $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets touched"
global_route -end_incremental

# Fill and detailed route
filler_placement $filler_cells
global_connect
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $results_dir/7_eco_drc.rpt

save_stage 7_eco
write_verilog $results_dir/7_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_timing_stage 7_eco {slow fast}
