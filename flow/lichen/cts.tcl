source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl

load_stage 3_place {slow fast}
set_wire_values
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Memory clock pins off the tree
# The builder would put the memories on a macro tree of their own, clocked well ahead of their
# registers. They are hung on the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master} {
    continue
  }
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Clock selects at their pins, inside the strip's rows
set strip_bottom [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set strip_bottom [expr {min($strip_bottom, [[$row getBBox] yMin])}]
}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + round(2 * $row_height * $dbu)), [$core xMax] - round(4 * $row_height * $dbu))}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $strip_bottom), [$core yMax] - round(2 * $row_height * $dbu))}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setLocation [expr {round($x)}] [expr {round($y)}]
      [$iterm getInst] setPlacementStatus PLACED
    }
  }
}
detailed_placement

# Clock trees
# The partitions' clock pins carry their own insertion delay in their timing views, so the builder
# reaches them early by that much and their flops land with the top's.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Clock ports straight into their selects and partition pins
# The forwarded clocks go from the PHY pins to the partitions without a tree, because their capture
# budget counts from the partition pin.
foreach port [concat $clock_ports $straight_clock_ports] {
  set net [[$block findBTerm $port] getNet]
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $buffers] == 0 || [llength $sinks] > 2} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "$port: [llength $buffers] buffers taken out ahead of the clock select"
}

# Memories on the register tree
# Each clock pin goes on the input of the nearest leaf buffer of its own clock, so the memory is
# clocked one buffer (about 40 ps) ahead of the registers around it, which trims its hold need.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  while {[driver_of $net] ne "NULL" && [string match clkbuf* [[driver_of $net] getName]]} {
    set net [[[driver_of $net] findITerm A] getNet]
  }
  lappend leaves [list $inst [$net getName]]
}
set hung 0
foreach entry $memory_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found px py
  set best ""
  set distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$inst getLocation] lx ly
    set d [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  if {$best eq ""} {
    $iterm connect [$block findNet $root]
    puts "warning: no leaf buffer of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    continue
  }
  $iterm connect [[$best findITerm A] getNet]
  incr hung
}
puts "memories: $hung clock pins on the register tree"

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Timing repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
estimate_parasitics -placement
report_timing_stage 4_cts {slow fast}
