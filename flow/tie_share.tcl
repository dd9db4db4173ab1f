# Shared tie cells
# Synthesis leaves one tie cell of each kind for the whole level, and repair then gives every tied pin
# a tie cell of its own: 1,279 at the top in release 1.2, 1,152 of them on the register files' write
# masks. Here the tied pins of each block share one tie cell of each kind beside the block's pins, and
# other tied pins share one within a square of the core. A tie output has no slew or load limit in the
# library, and its nets are kept whole from here on, so repair does not split them again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_bin_size [expr {round($tie_bin * $dbu)}]

set groups [dict create]
set old_ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength [lmap iterm $outputs {if {[llength [[$iterm getNet] getBTerms]]} {set iterm} else continue}]]} {
    continue
  }
  lappend old_ties $inst
  foreach iterm $outputs {
    set output [[$iterm getMTerm] getName]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        set key [list [$master getName] $output block [$load_inst getName]]
      } else {
        lassign [$load_inst getLocation] x y
        set key [list [$master getName] $output bin [expr {$x / $tie_bin_size}] [expr {$y / $tie_bin_size}]]
      }
      dict lappend groups $key $load
    }
  }
}

# One tie a group, at the middle of its pins
set db [ord::get_db]
set count 0
dict for {key loads} $groups {
  lassign $key master_name output
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if {!$found} {
      lassign [[$load getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0)}]
  set y [expr {round([tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0)}]
  set tie [odb::dbInst_create $block [$db findMaster $master_name] tie_$count]
  set net [odb::dbNet_create $block tie_net_$count]
  [$tie findITerm $output] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr count
}

foreach inst $old_ties {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "ties: [llength $old_ties] tie cells shared out as $count"
