source [file dirname [info script]]/../common.tcl
source $flow_dir/chan/setup.tcl
source $flow_dir/chan/capture.tcl

load_stage 3_place {slow fast}
set_wire_values
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock selects at their pins
# Each functional clock enters through the select at the root of its domain. Standing at the pin,
# the select needs no buffers ahead of it, which saves about 50 ps of every tree.
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, round($row_height * $dbu)), [[$block getCoreArea] yMax] - round(2 * $row_height * $dbu))}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setLocation $x $y
      [$iterm getInst] setPlacementStatus PLACED
    }
  }
}

# Receive clock spine
# Each lane's capture registers hang on a buffer of their own at the middle of the lane, so the
# lane keeps its skew whatever the builder does with the rest of the rx_clk tree.
for {set lane 0} {$lane < 4} {incr lane} {
  set registers [capture_registers $lane]
  set pins {}
  set xs {}
  set ys {}
  foreach inst $registers {
    lappend pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  set y [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $row_height}]
  insert_buffer -buffer_cell $spine_buffer -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name rx_spine_$lane -net_name rx_spine_$lane
  puts [format "rx_clk lane %d: %d capture registers, spine buffer at %.1f %.1f um" $lane [llength $pins] $x $y]
}
detailed_placement

# Clock trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Spine onto the trunk
# The builder balances the lane buffers against the whole rx_clk tree, which puts the capture
# registers 100 ps later than the capture window allows. Each buffer that drives capture registers
# is hung on the first net of the tree behind the clock select, so the lanes are reached first and
# together.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set lane_buffers {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach inst [capture_registers $lane] {
    dict set lane_buffers [driver_of [[$inst findITerm CLK] getNet]] $lane
  }
}
set root [[[lindex [dict keys $lane_buffers] 0] findITerm A] getNet]
while {[string match BUF* [[[driver_of $root] getMaster] getName]]} {
  set trunk $root
  set root [[[driver_of $root] findITerm A] getNet]
}
set root $trunk
dict for {buffer lane} $lane_buffers {
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $root
  while {[llength [$old getITerms]] == 1 && [string match BUF* [[[driver_of $old] getMaster] getName]]} {
    set orphan [driver_of $old]
    set above [[$orphan findITerm A] getNet]
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $old
    set old $above
  }
}
puts "rx_clk: [dict size $lane_buffers] lane buffers on [$root getName]"

# Clock ports straight into their selects
# The builder buffers the short wire from each clock pin to its select as well, which costs 45 ps
# of insertion for nothing. Those buffers are taken out again.
foreach port $clock_ports {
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

# Port budgets against the built tree
# The SDC counts port delays from the mean arrival at the registers, which exists only now.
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
