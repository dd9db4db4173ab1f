source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl
source $flow_dir/lichen/modes.tcl

load_stage 3_place {slow fast}
set_wire_values
set_mode func
read_sdc $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock selects at their pins, inside the strip's rows
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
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
# A tree of placed buffers runs along the band above the partitions. The top's sinks, the registers
# behind the switch-side clock gates included, are split at their median x three times, so each of
# the eight taps carries the same number of sinks, and every node stands at the mean x of the sinks
# below it. The partitions' clock pins get a branch of their own from the select, because their own
# trees follow.
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set select [$iterm getInst]
  }
}

# The select is the first stage of every core clock path, so it takes the fastest threshold.
set fast_select [regsub {_ASAP7_75t_[A-Z]+$} [[$select getMaster] getName] {_ASAP7_75t_SL}]
$select swapMaster [[ord::get_db] findMaster $fast_select]
foreach iterm [$select getITerms] {
  if {[$iterm isOutputSignal]} {
    set core_root [$iterm getNet]
  }
}
set trunk_y [expr {$strip_bottom + round($trunk_height * $dbu)}]
set sinks {}
set gates {}
set partition_pins {}
set memories {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    } elseif {[$master getName] eq $partition_master} {
      lappend partition_pins $iterm
    } elseif {[$master getName] eq $memory_master} {
      if {[lsearch -exact $memories [$iterm getInst]] < 0} {
        lappend memories [$iterm getInst]
      }
    } else {
      lappend sinks $iterm
    }
    $iterm disconnect
  }
}

proc trunk_buffer {name x y input {cell {}}} {
  global block dbu
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $::trunk_buffer : $cell}]]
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

# Repeater part way along a run that goes down from the north edge and then along the band
# The router writes wide rules on this kit's layers as default width, so each run of about 180 um
# from the select to a node gets repeaters instead. Unbuffered, such a run took 45 ps and left a
# 145 ps slew at the node.
proc repeater {name from_x from_y to_x to_y input {fraction 0.5} {cell {}}} {
  set down [expr {abs($from_y - $to_y)}]
  set part [expr {($down + abs($to_x - $from_x)) * $fraction}]
  if {$part <= $down} {
    return [trunk_buffer $name $from_x [expr {$from_y - $part}] $input $cell]
  }
  set step [expr {$to_x > $from_x ? $part - $down : $down - $part}]
  return [trunk_buffer $name [expr {$from_x + $step}] $to_y $input $cell]
}

proc mean_x {points} {
  set sum 0.0
  foreach point $points {
    set sum [expr {$sum + [lindex $point 0]}]
  }
  return [expr {$sum / [llength $points]}]
}

# Sinks by place: plain registers, registers that take a port straight in, and the loads of each gate
set points {}
foreach iterm $sinks {
  set kind {}
  set data [[$iterm getInst] findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL" && [llength [[$data getNet] getBTerms]] > 0} {
    set kind port
  }
  lappend points [list [lindex [$iterm getAvgXY] 1] $iterm $kind]
}
foreach gate $gates {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend points [list [lindex [$load getAvgXY] 1] $load $gate]
    }
  }
}

# The trunk's root is a buffer beside the select. Release 1.1 had a small delay buffer ahead of it,
# which moved every top sink some 19 ps later for the skew across the hierarchy, and left the top's
# latest registers 0.2 ps inside their 350 ps target. The early branches are raised to a floor
# instead, once the trees are built (below). The root is a mid-size buffer, since its input loads the
# select together with the partitions' root: in a trial of release 1.2 a BUFx10 there brought the
# partition pins 3 to 8 ps earlier than a BUFx24, for 2.5 ps on the top's latest registers.
lassign [$select getLocation] select_x select_y
set root_net [trunk_buffer clock_trunk_root $select_x [expr {$select_y - 3 * round($row_height * $dbu)}] $core_root \
  $trunk_root_cell]
set level [list [list $points $root_net $core_root]]
foreach depth {1 2 3} {
  set next {}
  foreach node $level {
    lassign $node node_points net
    set sorted [lsort -real -index 0 $node_points]
    set half [expr {[llength $sorted] / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set parent $net
      if {$depth == 1} {
        set parent [repeater clock_trunk_repeater_[llength $next] $select_x $select_y [mean_x $part] $trunk_y $net]
      }
      set child [trunk_buffer clock_trunk_${depth}_[llength $next] [mean_x $part] $trunk_y $parent]
      lappend next [list $part $child $net [mean_x $part]]
    }
  }
  set level $next
}
set taps $level

# Partition branch
# The partitions' own trees follow their pins, so the pins are reached early: a buffer beside the
# select, an inverter halfway along each side's run and one above each pair of partitions. An
# inverter takes about half the delay of a buffer of the same drive. The buffer keeps the
# inverters' large input off the select, which every core clock path goes through.
set partition_root [trunk_buffer clock_partitions_root $select_x [expr {$select_y - 2 * round($row_height * $dbu)}] $core_root]
set pins [lsort -real -index 0 [lmap iterm $partition_pins {list [lindex [$iterm getAvgXY] 1] $iterm}]]
set half [expr {[llength $pins] / 2}]
foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
  set side [expr {[lindex $part 0 0] > $select_x}]
  set run [repeater clock_partitions_repeater_$side $select_x $select_y [mean_x $part] $trunk_y $partition_root \
    0.5 $partition_clock_inverter]
  set driver [trunk_buffer clock_partitions_$side [mean_x $part] $trunk_y $run $partition_clock_inverter]
  foreach pin $part {
    [lindex $pin 1] connect $driver
  }
}

# Test clock
# In mode shift test_clk stands in for the root of every domain, at this level and in the
# partitions, so it reaches each select and each partition's test pin through the same stages: a
# buffer beside the port, a repeater, a hub in the band above the partitions, and a repeater on
# each run. The partitions' pins hang on a driver over each pair. Delays ahead of the earlier ends
# follow once the trees are built.
set selects {}
foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend selects [$iterm getInst]
    }
  }
}

# Repair buffers from placement go first.
set test_net [[$block findBTerm test_clk] getNet]
set test_loads {}
set nets [list $test_net]
set repairs {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      lappend repairs $inst
    } else {
      lappend test_loads $iterm
    }
  }
}
set test_selects {}
set test_partitions {}
foreach iterm $test_loads {
  if {[lsearch -exact $selects [$iterm getInst]] >= 0} {
    lappend test_selects $iterm
  } else {
    lappend test_partitions $iterm
  }
  $iterm disconnect
}
foreach inst $repairs {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set core [$block getCoreArea]
set test_x [expr {[$core xMin] + round(2 * $row_height * $dbu)}]
set test_y [expr {$strip_bottom + round($row_height * $dbu)}]
set test_root [trunk_buffer test_clock_root $test_x $test_y $test_net]
set hub_x [mean_x [lmap iterm $test_selects {list [lindex [$iterm getAvgXY] 1]}]]
set hub_run [repeater test_clock_repeater $hub_x $trunk_y $test_x $test_y $test_root]
set hub [trunk_buffer test_clock_hub $hub_x $trunk_y $hub_run]
set pins [lsort -real -index 0 [lmap iterm $test_partitions {list [lindex [$iterm getAvgXY] 1] $iterm}]]
set half [expr {[llength $pins] / 2}]
foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
  set side [expr {[mean_x $part] > $hub_x}]
  set run [repeater test_clock_partitions_repeater_$side $hub_x $trunk_y [mean_x $part] $trunk_y $hub]
  set driver [trunk_buffer test_clock_partitions_$side [mean_x $part] $trunk_y $run]
  foreach pin $part {
    [lindex $pin 1] connect $driver
  }
}
set index 0
foreach iterm $test_selects {
  lassign [$iterm getAvgXY] found x y
  $iterm connect [repeater test_clock_select_$index $x $y $hub_x $trunk_y $hub]
  incr index
}

# test_clk is held in the functional constraints, so repair sees these as plain nets. It sized the
# buffers down and strung buffers along the runs, which put 0.4 ns back on the core select.
foreach inst [$block getInsts] {
  if {[string match test_clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $net setDoNotTouch 1
      }
    }
  }
}
puts "test clock: [llength $repairs] repair buffers removed, [llength $test_selects] selects and [llength $test_partitions] partition pins on the hub"

# Port registers and clock gates, in branches under each tap
# Registers that take a switch-side input straight from its pin hang on a buffer of their own on
# the tap's parent node, which clocks them about 30 ps ahead of the mean. That covers most of the
# hold need of an input, whose budget counts from the mean arrival.
# Each gate of the wide switch-side registers spans half the strip, and its own tree would reach
# them far later than the taps reach the rest. Copies of the gate take that tap's share of its
# registers, on the tap's parent node, so that the gate's delay stands in for one trunk level.
# The copies are a stronger and faster gate than synthesis chose: with the RVT gate of drive 1, the
# two latest copies of run 19 took 48 ps from clock to gated clock at SS and held the top's latest
# registers.
# Each branch takes at most a set number of registers, west to east, to keep its tree shallow.
set branch_nets {}
foreach tap $taps {
  lassign $tap tap_points tap_net parent_net
  puts "trunk: [llength $tap_points] sinks under [$tap_net getName]"
  set groups {}
  foreach point $tap_points {
    lassign $point x iterm kind
    if {$kind eq ""} {
      $iterm connect $tap_net
    } else {
      dict lappend groups $kind $iterm
    }
  }
  set branches {}
  dict for {kind loads} $groups {
    set loads [lsort -real -index 0 [lmap load $loads {list [lindex [$load getAvgXY] 1] $load}]]
    set count [expr {int(ceil([llength $loads] / double($branch_size)))}]
    for {set part 0} {$part < $count} {incr part} {
      set from [expr {$part * [llength $loads] / $count}]
      set to [expr {($part + 1) * [llength $loads] / $count - 1}]
      lappend branches $kind [lmap load [lrange $loads $from $to] {lindex $load 1}]
    }
  }
  foreach {kind loads} $branches {
    set index [llength $branch_nets]
    set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
    set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$kind eq "port"} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] clock_port_$index]
      [$cell findITerm A] connect $parent_net
      set net [odb::dbNet_create $block clock_port_${index}_net]
      [$cell findITerm Y] connect $net
      set name "input port registers"
    } else {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $gate_copy_cell] [$kind getName]_copy$index]
      foreach pin {ENA SE} {
        [$cell findITerm $pin] connect [[$kind findITerm $pin] getNet]
      }
      [$cell findITerm CLK] connect $parent_net
      set net [odb::dbNet_create $block [$kind getName]_copy${index}_clock]
      [$cell findITerm GCLK] connect $net
      set name "a copy of [$kind getName]"
    }
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    $net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    lappend branch_nets $net
    puts "trunk: [llength $loads] of them on $name"
  }
}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $output
}

# Tap and gated nets get their own trees
set tree_nets [concat [lmap node $taps {lindex $node 1}] $branch_nets]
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

# Gates behind those roots
# The tree builder gives a gated net a tree only if it is listed. Unlisted, the one gate on the
# register clock drove its 32 registers straight, with a 407 ps slew at the slow corner.
foreach net [lrange $tree_nets [expr {[llength $taps] + [llength $branch_nets]}] end] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL" && [lsearch -exact $tree_nets $gated] < 0} {
        lappend tree_nets $gated
      }
    }
  }
}
detailed_placement

# Wide sink clusters keep every tap's tree at the same depth. With the default, one tap of eight
# got a fourth level and its registers came 25 ps after the rest.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [lmap net $tree_nets {$net getName}]
set_propagated_clock [all_clocks]

# Memories ahead of their registers
# Each register file gets a buffer of its own beside its clock pins, driven from the root of its
# nearest tap's tree. It is clocked about 40 ps ahead of the registers under that tap, which covers
# most of the 50 ps hold need of its inputs without hold buffers.
foreach memory $memories {
  set xs {}
  set ys {}
  foreach pin $memory_clock_pins {
    lassign [[$memory findITerm $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set best {}
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 3] - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $tap 1]]
    }
  }
  set master [[ord::get_db] findMaster $memory_clock_buffer]
  set side [expr {$x < [lindex [$memory getLocation] 0] + [[$memory getMaster] getWidth] / 2 ? -1 : 1}]
  set buffer [odb::dbInst_create $block $master [$memory getName]_clock_buffer]
  $buffer setLocation [expr {round($x + $side * [$master getWidth])}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 1]
  set net [odb::dbNet_create $block [$memory getName]_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $memory_clock_pins {
    [$memory findITerm $pin] connect $net
  }
}
puts "memories: [llength $memories] clock buffers on the taps"

# Early branches up to a floor
# The skew across the hierarchy runs from the top's earliest sink to the partitions' latest
# register, 371.3 ps from the port at SS. The branches hung early on purpose (input port registers,
# the copies of the clock gates, the register files) would set the top's earliest some 19 ps
# earlier without the trunk's delay buffer, so each branch whose earliest sink comes before the floor
# gets delay buffers ahead of its root, one at a time, until it reaches the floor. The hold that the
# lost earliness covered goes to the hold repair. These are placement estimates: in a trial of
# release 1.2, sign-off read a branch's earliest sink from 6.7 ps earlier to 20.9 ps later than
# this step did, the later ones where a delay buffer had gone in. The leaves of the taps' trees are
# held to the floor too: in a trial of release 1.3 one tap's tree had a leaf a level short, whose
# registers came at 266 ps against 283 ps for the next, and set the skew across the hierarchy.
proc clock_sinks {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [string map {[ \\[ ] \\]} [$load getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

proc earliest_sink {pins} {
  set earliest ""
  foreach pin $pins {
    set time [rise_arrival [get_pins $pin] core_clk slow]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  return $earliest
}

estimate_parasitics -placement
set index 0
set raised 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clock_port_[0-9]+$|_copy[0-9]+$|_clock_buffer$|^clkbuf_leaf_[0-9]+_clock_trunk_} $name]} {
    continue
  }
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set pin [string map {[ \\[ ] \\]} $name]/$input
  set sinks [clock_sinks $inst]
  set before [earliest_sink $sinks]
  set earliest $before
  set count 0
  while {$earliest < $top_clock_floor && $count < 6} {
    set iterm [$inst findITerm $input]
    lassign [$iterm getAvgXY] found x y
    set held [[$iterm getNet] isDoNotTouch]
    [$iterm getNet] setDoNotTouch 0
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $branch_delay_buffer \
      -buffer_name clock_branch_delay_$index -net_name clock_branch_delay_$index \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set cell [$block findInst [get_full_name $buffer]]
    $cell setDoNotTouch 1
    [[$cell findITerm A] getNet] setDoNotTouch $held
    set output [[$cell findITerm Y] getNet]
    $output setSigType CLOCK
    $output setDoNotTouch 1
    incr count
    incr index
    estimate_parasitics -placement
    set earliest [earliest_sink $sinks]
  }
  if {$count} {
    incr raised
  }
  puts [format "clock branch %s: %d sinks, earliest %.1f ps, %d delay buffers, then %.1f ps (floor %.1f)" \
    $name [llength $sinks] $before $count $earliest $top_clock_floor]
}
puts "clock branches: $index delay buffers on $raised branches"
detailed_placement

# Scan chains by clock leaf
source $flow_dir/scan_order.tcl

# Port budgets against the built tree
# The budgets count from the register nearest the mean arrival, picked when the SDC is read, so the
# wires are estimated first. Picked without wires, that register was 28 ps late at the fast corner of
# the routed top, which padded the output paths and left the input paths short.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Timing repair at both corners
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
repair_hold -hold_margin $hold_margin
puts "hold buffers: [expr {[llength [$block getInsts]] - $before}]"
detailed_placement

# Shift mode
add_shift_mode
estimate_parasitics -placement

# Test clock delays ahead of the earlier ends
# Each select's registers are reached through its own tree, and each partition's through the tree
# behind its pin, so the ends of the test clock are compared by the mean arrival at their registers
# at the slow corner. Buffers ahead of the earlier ends bring them to the latest, as the shift port
# budgets and the capture paths between the domains and the levels want.
set test_ends {}
foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
      set tree [expr {[mean_clock_arrival $port slow] - [rise_arrival [get_pins $name/B2] $port slow]}]
      lappend test_ends [list $name/A2 $tree [[$iterm getInst] getLocation]]
    }
  }
}
foreach iterm $test_partitions {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  lappend test_ends [list $name $partition_test_latency [lrange [$iterm getAvgXY] 1 2]]
}
set latest 0
foreach end $test_ends {
  lassign $end pin tree
  set latest [expr {max($latest, [rise_arrival [get_pins $pin] test_clk shift_slow] + $tree)}]
}
set index 0
foreach end $test_ends {
  lassign $end pin tree place
  set target [expr {$latest - $tree}]
  set count 0
  set iterm [$block findITerm [string map {\\ {}} $pin]]
  while {$target - [rise_arrival [get_pins $pin] test_clk shift_slow] > $test_delay_step / 2.0 && $count < 24} {
    [$iterm getNet] setDoNotTouch 0
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $test_delay_buffer \
      -buffer_name test_clock_delay_$index -net_name test_clock_delay_$index \
      -location [lmap value $place {expr {$value / double($dbu)}}]]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    foreach net [list [[$inst findITerm A] getNet] [$iterm getNet]] {
      $net setDoNotTouch 1
    }
    incr count
    incr index
    estimate_parasitics -placement
  }
  puts [format "test_clk to %s: %d delay buffers, %.1f ps there against %.1f ps aimed" \
    $pin $count [rise_arrival [get_pins $pin] test_clk shift_slow] $target]
}

# Hold window of each partition
# The partition's tree is made of cells, which speed up at the fast corner far more than the top's
# trees with their long runs, so a partition balanced at the slow corner is clocked some 85 ps ahead of
# the top's registers at the fast one. What it launches then misses hold at the PHY outputs and the
# top's registers, while what it captures has room to spare. Its test pin gets further delay until
# the worst hold into its pins and out of them are alike, at either corner.
foreach end $test_ends {
  lassign $end pin tree place
  if {![string match */test_clk $pin] || [string match *_mux* $pin]} {
    continue
  }
  set iterm [$block findITerm [string map {\\ {}} $pin]]
  set inst [get_cells -of_objects [get_pins $pin]]
  set count 0
  while {[partition_hold $inst output] < [partition_hold $inst input] - $test_delay_step && $count < 12} {
    [$iterm getNet] setDoNotTouch 0
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $test_delay_buffer \
      -buffer_name test_clock_delay_$index -net_name test_clock_delay_$index \
      -location [lmap value $place {expr {$value / double($dbu)}}]]
    set cell [$block findInst [get_full_name $buffer]]
    $cell setDoNotTouch 1
    foreach net [list [[$cell findITerm A] getNet] [$iterm getNet]] {
      $net setDoNotTouch 1
    }
    incr count
    incr index
    estimate_parasitics -placement
  }
  puts [format "test_clk to %s: %d more for hold, worst hold %.1f ps into it and %.1f ps out of it" \
    $pin $count [partition_hold $inst input] [partition_hold $inst output]]
}
detailed_placement

# Shift mode hold
estimate_parasitics -placement
repair_shift_hold $hold_margin
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
estimate_parasitics -placement
report_timing_stage 4_cts {slow fast}
puts "shift: setup [worst_slack setup {shift_slow shift_fast}] ps, hold [worst_slack hold {shift_slow shift_fast}] ps"

