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
# tree can go anywhere, and a second pass goes on from these places with timing. The port band is
# blocked meanwhile, since only the port buffers belong there. Its M6 obstruction has kept the
# supply straps out of it and goes now, so that the router may use M6 there.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $fabric_layer && [$box yMax] <= round($port_band * $dbu)} {
    odb::dbObstruction_destroy $obstruction
  }
}
set band_blockage [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] [expr {round($port_band * $dbu)}]]
global_placement -density $placement_density -routability_driven

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set placer_options [list -incremental -density $placement_density -routability_driven -keep_resize_below_overflow 0]
if {$timed} {
  lappend placer_options -timing_driven
}
global_placement {*}$placer_options

# Cells that global placement left over a partition go to the strip, not to the band under it.
detailed_placement
odb::dbBlockage_destroy $band_blockage

# Port buffers
# Each south port that meets only a partition pin gets a buffer of its own in the band, straight
# between the port and the pin. Repair would take such a buffer out again or pad its nets for hold,
# so the buffers and their nets are kept as they are. A port on another edge that meets only
# partition pins gets its buffer at the port, and only the port's side is kept, so that repair can
# buffer the run to the partitions.
set port_buffer_insts {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set blocks_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks_only 0
    }
  }
  if {!$blocks_only || [$net getITermCount] == 0} {
    continue
  }
  set name [$bterm getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$row_height / 2}]
  if {[$box yMin] > [$die yMin]} {
    # a port on another edge, such as a scan input into a partition, gets its buffer at the port
    set x [expr {min(max($x, 2 * $row_height), [$die xMax] / double($dbu) - 2 * $row_height)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $port_band + $row_height), [$die yMax] / double($dbu) - $row_height)}]
    set cell $port_buffer
  } elseif {[string match rx_clk* $name]} {
    set cell $receive_clock_port_buffer
  } elseif {[string match tx_clk* $name]} {
    set cell $transmit_clock_port_buffer
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set cell $port_input_buffer
  } else {
    set cell $port_buffer
  }
  set buffer [insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell $cell \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set kept [expr {[$box yMin] <= [$die yMin] || [$iterm getNet] eq [$bterm getNet]}]
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && $kept} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  lappend port_buffer_insts $inst
}
puts "ports: [llength $port_buffer_insts] buffers in the port band"
detailed_placement
foreach inst $port_buffer_insts {
  $inst setPlacementStatus LOCKED
}

# The rest of the band is filled now. Left open, it took repair buffers of nets that pass over the
# partitions, legalized there some 70 um from their nets and with up to 0.5 ns of slew.
filler_placement $filler_cells
set band_top [expr {round($port_rows * $row_height * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    if {[lindex [$inst getLocation] 1] < $band_top} {
      $inst setPlacementStatus FIRM
    } else {
      odb::dbInst_destroy $inst
    }
  }
}

# Scan chains
source $flow_dir/scan_stitch.tcl

# Scan enable tree
# The port drives every scan flop, and repair builds a tree only behind a cell. Its buffer stands at
# the west end of the strip, above the port.
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered \
  -location [list [expr {2 * $row_height}] [expr {$strip_bottom + $row_height}]]

# Tie cells
source $flow_dir/tie_share.tcl

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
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
