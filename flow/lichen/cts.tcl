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

# Core clock trunk
# A balanced tree of placed buffers runs along the band above the partitions. A root buffer beside
# the select feeds one node in each half, then four and then eight taps. Registers and memories hang
# on their nearest tap. The partitions' clock pins are reached early, from the root through a driver
# at each half node, because their own trees follow.
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set select [$iterm getInst]
  }
}
foreach iterm [$select getITerms] {
  if {[$iterm isOutputSignal]} {
    set core_root [$iterm getNet]
  }
}
set die [$block getDieArea]
set left [$die xMin]
set right [$die xMax]
set middle [expr {($left + $right) / 2}]
set trunk_y [expr {$strip_bottom + round($trunk_height * $dbu)}]
set sinks {}
set gates {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
    $iterm disconnect
  }
}

proc trunk_buffer {name x y input} {
  global block dbu
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

lassign [$select getLocation] select_x select_y
set root_net [trunk_buffer clock_trunk_root $select_x [expr {$select_y - round($row_height * $dbu)}] $core_root]
set level [list [list $middle [expr {($right - $left) / 2}] $root_net]]
set parents {}
foreach depth {1 2 3} {
  set next {}
  foreach node $level {
    lassign $node x span net
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $span / 2}]
      set child [trunk_buffer clock_trunk_${depth}_[llength $next] $child_x $trunk_y $net]
      lappend next [list $child_x [expr {$span / 2}] $child]
    }
  }
  if {$depth == 3} {
    set parents $level
  }
  set level $next
}
set taps $level
set partition_drivers {}
foreach side {-1 1} {
  set x [expr {$middle + $side * ($right - $left) / 4}]
  lappend partition_drivers [list $x 0 [trunk_buffer clock_partitions_[llength $partition_drivers] $x $trunk_y $root_net]]
}

proc nearest {nodes x} {
  set best ""
  set distance 1e18
  foreach node $nodes {
    set d [expr {abs([lindex $node 0] - $x)}]
    if {$d < $distance} {
      set distance $d
      set best [lindex $node 2]
    }
  }
  return $best
}

# Clock gates, one copy a tap
# Each gate of the wide switch-side registers spans half the strip, and its own tree would reach
# them far later than the taps reach the rest. A copy of the gate for each tap takes the registers
# nearest that tap, on the tap's parent node, so that the gate's delay stands in for one trunk level.
set gated_nets {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      dict lappend groups [nearest $taps [lindex [$load getAvgXY] 1]] $load
    }
  }
  set copy 0
  dict for {tap loads} $groups {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
    set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
    set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    foreach node $taps {
      if {[lindex $node 2] eq $tap} {
        [$clone findITerm CLK] connect [nearest $parents [lindex $node 0]]
      }
    }
    set net [odb::dbNet_create $block [$gate getName]_copy${copy}_clock]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    lappend gated_nets $net
    incr copy
  }
  puts "gate [$gate getName]: $copy copies"
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $output
}

set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    foreach pin $memory_clock_pins {
      lappend memory_clocks [$inst findITerm $pin]
    }
  }
}

set counts {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $partition_master} {
    $iterm connect [nearest $partition_drivers $x]
  } else {
    set net [nearest $taps $x]
    $iterm connect $net
    dict incr counts [$net getName]
  }
}
dict for {name count} $counts {
  puts "trunk: $count sinks on $name"
}

# Tap and gated nets get their own trees
set tree_nets [concat [lmap node $taps {lindex $node 2}] $gated_nets]
foreach port $clock_ports {
  if {$port eq "core_clk"} {
    continue
  }
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend tree_nets [$output getNet]
        }
      }
    }
  }
}
detailed_placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -clk_nets [lmap net $tree_nets {$net getName}]
set_propagated_clock [all_clocks]

# Memories ahead of their registers
# The tree puts each memory clock pin beside registers near it. Moved to the input of its leaf
# buffer, the memory is clocked one buffer (about 40 ps) early, which trims its hold need.
set hung 0
foreach iterm $memory_clocks {
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "NULL" && [string match clkbuf* [$driver getName]]} {
    set input [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input
    incr hung
  }
}
puts "memories: $hung clock pins ahead of their leaf buffers"

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Timing repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "hold buffers: [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
estimate_parasitics -placement
report_timing_stage 4_cts {slow fast}
