source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl

# Functional ECO on the released top
# The patch comes from flow/eco_cone.py: new cells with their places, new nets, and the changed
# registers' inputs with the nets that they take. Every cell of the released layout is held where it
# is, and only fill makes room for the new cells.
read_timing_views {slow fast}
read_db $::env(ECO_BASE)/6_final.odb
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
source $::env(PATCH)
set prefix $::env(ECO_PREFIX)
set_wire_values
set eco_function_setup_margin 30
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Pins and places of every signal net, to find what the patch touched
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

proc is_fill {inst} {
  global filler_cells
  foreach pattern $filler_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Released cells held
# They take status FIRM, which the legalizer does not move, until the finish stage sets them back.
set held 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![is_fill $inst]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "eco: $held released cells held"
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    puts "error: the released layout already has a cell [$inst getName]"
    exit 1
  }
}

set before [net_shapes $block]
remove_fillers
global_route -start_incremental

# Changed registers' inputs off their old logic
set old_nets {}
foreach {inst_name pin net_name} $patch_ends_to {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "error: no register $inst_name in the released layout"
    exit 1
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
  }
  $iterm disconnect
}

# New nets and cells
foreach name $patch_nets {
  odb::dbNet_create $block $name
}
set added 0
foreach {name master_name x y pins} $patch_cells {
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "error: no net $net_name for $name/$pin"
      exit 1
    }
    [$inst findITerm $pin] connect $net
  }
  incr added
}
foreach {inst_name pin net_name} $patch_ends_to {
  [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
}
puts "eco: $added cells added, [llength $patch_nets] nets, $patch_ends ends moved to new logic"

# Readers of an output port behind its port buffer
# Logic that reads an output port's own net makes the top's ECO stage take the port as bare and
# buffer it again, and release 1.4's ECO did so at three ports. With PORT_READERS=move the readers
# take the input of the buffer that drives the port, which carries the same value.
if {[info exists ::env(PORT_READERS)] && $::env(PORT_READERS) eq "move"} {
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set source [[[$driver getInst] findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $source
        puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads [$source getName] ahead of the buffer at port [$bterm getName]"
        incr moved
      }
    }
  }
  puts "eco: $moved readers of output ports moved ahead of their port buffers"
}

# Old logic that nothing reads any more
# A cell goes when none of its outputs has a load or a port, and its inputs' drivers are looked at in
# turn. Registers, macros and the clock tree's cells are never taken.
proc unread {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

proc sweepable {inst} {
  global tap_cell
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master isSequential] || [is_fill $inst]
      || [$master getName] eq $tap_cell || [$master getType] ne "CORE"} {
    return 0
  }
  return 1
}

set removed {}
set queue {}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [[$iterm getInst] getName]
    }
  }
}
while {[llength $queue]} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || ![sweepable $inst] || ![unread $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    } else {
      lappend inputs $net
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [[$iterm getInst] getName]
      }
    }
  }
}
set report [open $results_dir/eco_removed.txt w]
puts $report [join [lsort $removed] \n]
close $report
puts "eco: [llength $removed] cells of the old logic removed"

# Supplies, places and routes of the touched nets
global_connect
detailed_placement
check_placement -verbose

proc reroute_touched {before} {
  set block [ord::get_db_block]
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
  global_route -end_incremental
  return $touched
}
puts "eco: [reroute_touched $before] nets touched"

# Setup on the new logic
# The new gates are sized by synthesis for its own estimate, and the released gates and registers
# that feed them now drive more. In a trial the new comparator left 6 ps of setup at SS. Setup is
# repaired on global-route estimates with every released cell held, so that only the new cells
# are sized and buffers go only where a path is short of the margin.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
set before [net_shapes $block]
global_route -start_incremental
set released {}
foreach inst [$block getInsts] {
  if {![string match ${prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend released $inst
  }
}
repair_timing -setup -setup_margin $eco_function_setup_margin -skip_gate_cloning
foreach inst $released {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement -verbose
puts "eco: [reroute_touched $before] nets touched by the setup repair"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1

filler_placement $filler_cells
global_connect
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $results_dir/5_route_drc.rpt

# The patched and routed top takes the route stage's name, so that the top's own repair, finish and
# view stages run on it as they stand.
save_stage 5_route
