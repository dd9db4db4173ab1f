# Scan flops in place of plain flops

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages
# The wrappers' registers are known by name, and only where an instance holds nothing else,
# so a register of the same name elsewhere still becomes a scan flop.
set wrapper_registers {{meta q} {meta synced stage_1 stage_2}}
set registers_by_parent [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set cut [string last . $name]
  regexp {^[A-Za-z0-9_]+} [string range $name [expr {$cut + 1}] end] leaf
  dict lappend registers_by_parent [string range $name 0 [expr {$cut - 1}]] [list $inst $leaf]
}
set synchronizer_stages [dict create]
dict for {parent members} $registers_by_parent {
  set leaves [lsort -unique [lmap member $members {lindex $member 1}]]
  foreach allowed $wrapper_registers {
    set foreign 0
    foreach leaf $leaves {
      if {$leaf ni $allowed} {
        incr foreign
      }
    }
    if {"meta" in $leaves && $foreign == 0} {
      foreach member $members {
        dict set synchronizer_stages [lindex $member 0] $parent
      }
    }
  }
}

# Swap
# The scan flops have only QN, so a flop that drove Q gets an inverter behind it.
set swapped 0
set inverted 0
set plain 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge inverting drive flavour]
      || [dict exists $synchronizer_stages $inst]} {
    incr plain
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$flavour] ${name}_inverter]
      set inner [odb::dbNet_create $block ${name}_qn]
      [$scan_flop findITerm QN] connect $inner
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates open in shift
# Synthesis ties the test enable of the clock gates that it infers to 0. Each such gate takes
# scan_en here, because a gate left closed in shift stops its flops and the chains through them.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set opened 0
foreach gate $clock_gates {
  set test_enable [$gate findITerm SE]
  set tie_net [$test_enable getNet]
  set tie NULL
  foreach iterm [expr {$tie_net eq "NULL" ? {} : [$tie_net getITerms]}] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "NULL"} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "scan: $opened of [llength $clock_gates] clock gates take scan_en in place of a tie"

puts "scan: $swapped flops swapped, $inverted with an output inverter, $plain left plain ([dict size $synchronizer_stages] synchronizer stages)"
