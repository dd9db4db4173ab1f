source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl

load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip between the partitions and the north edge
set strip_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

# Rails and M5 straps
# The first M5 pair stands 1.3 um in from the west edge, clear of the ends of the register port's
# M4 pins, whose end-of-line rule reached the M4 landings of a pair at 0.3 um. The straps are two
# cuts wide because those in the channels between two memories under a bus stripe carry the
# channel's current 17 um up or down to the nearest stack.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.4

# An M5 pair in every channel between facing memories
# The memories' grids and halos leave about 5 um of each pin channel, which the 5.4 um pitch can
# miss, and the channel's cells then have no strap at all. A channel that holds no pair of the
# pitch gets one of its own at its centre.
set memory_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    set box [$inst getBBox]
    lappend memory_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set memory_spans [lsort -real -index 0 $memory_spans]
set extra_m5_pairs {}
foreach west [lrange $memory_spans 0 end-1] east [lrange $memory_spans 1 end] {
  set low [expr {[lindex $west 1] + 1.0}]
  set high [expr {[lindex $east 0] - 1.0}]
  if {$high - $low > 10.0} {
    continue
  }
  set first [expr {1.4 + 5.4 * ceil(($low + 0.108 - 1.4) / 5.4)}]
  if {$first + 0.396 + 0.1 > $high} {
    add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 \
      -offset [expr {($low + $high) / 2 - 0.144}] -number_of_straps 1
    lappend extra_m5_pairs [expr {($low + $high) / 2 - 0.144}]
  }
}

# A second M5 pair in every channel between partitions
# The port band draws its current down these channels from the strip, 70 um along M5, and one pair
# of the pitch loses about 15 mV on the way. The second pair stands on the side of the channel
# farther from the memories.
set partition_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partition_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set partition_spans [lsort -real -index 0 $partition_spans]
foreach west [lrange $partition_spans 0 end-1] east [lrange $partition_spans 1 end] {
  set centre [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
  set best_offset {}
  set best_clearance -1.0
  foreach side {-2.4 2.4} {
    set clearance 1e9
    foreach span $memory_spans {
      set clearance [expr {min($clearance, max([lindex $span 0] - ($centre + $side + 0.252), ($centre + $side - 0.252) - [lindex $span 1]))}]
    }
    if {$clearance > $best_clearance} {
      set best_clearance $clearance
      set best_offset [expr {$centre + $side - 0.144}]
    }
  }
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset $best_offset -number_of_straps 1
  lappend extra_m5_pairs $best_offset
}

# Thin M3 straps between the rails
# The north pins stand on M5, and the grid tool drops every stack that would touch one, so most of
# the VDD rail of the top row has no stack of its own. Thin M3 straps tie every rail to the next
# rail of its net, as in the partition.
add_pdn_stripe -grid core -layer M3 -width 0.018 -spacing 0.378 -pitch 2.7 -offset 0.098

# M4 pair in the port band
# An M4 pair above the buffers' rows carries the band's current along the band to the M5 stubs that
# feed it, and the M3 straps tie it to the rails every 2.7 um. The port wires cross it on M5.
set band_pair_offset [expr {$port_rows * $row_height + 0.096}]
add_pdn_stripe -grid core -layer M4 -width 0.12 -spacing 0.12 -pitch 2.7 -offset $band_pair_offset \
  -number_of_straps 1

# M8 pair in the port band, fed from every M9 strap
# The M9 straps run over the band to the south edge, one of each net every 6 um, and the port wires
# leave M6 and above free there. An M8 pair across the band meets every M9 strap of its net, and
# stacks from M8 reach the M5 stubs that the grid keeps between the pins (those that touch no pin
# and stand under no bus stripe), which meet the M4 pair. The band is then fed every few stubs from
# above, where it was fed only from the channels, 122 um apart (5.6% of drop at sign-off).
set band_m8_offset 0.45
add_pdn_stripe -grid core -layer M8 -width 0.32 -spacing 0.09 -pitch 2.0 -offset $band_m8_offset \
  -number_of_straps 1

# M8 and M9 at their widest
# Both layers carry power only. Straps of 2 um, the layers' widest, with the 1 um gap that wide
# metal needs, give each net a third of the layer. The M8 straps are counted down from a VDD strap
# that ends 0.25 um under the north edge, so that the rows along that edge are 2 um from M8. The
# lowest strap stands at least 1.5 um above the partitions, clear of the M8 landings on their top
# supply pins.
set m8_top [expr {$strip_top - 1.25}]
set m8_offset [expr {$m8_top - 3.0 * floor(($m8_top - $strip_bottom - 2.5) / 3.0)}]
set m8_count [expr {int(($m8_top - $m8_offset) / 6.0) + 1}]
set m8_first [expr {round(($m8_top - $m8_offset) / 3.0) % 2 == 0 ? "POWER" : "GROUND"}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m8_offset \
  -number_of_straps $m8_count -starts_with $m8_first
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -extend_to_boundary

# M6 pairs in the gaps between M8 straps
# No stack may reach M8 through the M7 bus stripes, so the M5 straps under a stripe are fed sideways
# on M6. The first pair stands at least 3 um above the partitions, clear of the wires that leave
# their north pins on M5.
set m6_offset [expr {$strip_bottom + 3.0 + fmod(fmod($m8_top + 1.308 - $strip_bottom - 3.0, 6.0) + 6.0, 6.0)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.0 -offset $m6_offset \
  -number_of_straps [expr {int(($strip_top - 1.0 - $m6_offset) / 6.0) + 1}]

# Stacked vias
# The M6 and M7 landings of a stack may be at most 0.64 um across, and V6 cuts need 45 nm of
# space, so the stacks are cut to seven rows at a pitch of 78 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories
# A macro under an M7 bus stripe can only be reached by stacks beside the stripe. Each memory has a
# grid of its own whose M5 straps, three cuts wide, are aligned so that one of each net falls in the
# widest part of the macro outside the stripes. M6 straps as wide as allowed, one in the middle of
# each gap between M8 straps, carry the current sideways; pdngen drops a stack whose M8 strap has
# an M6 strap of the grid beneath it.
set memory_bottom $strip_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    set memory_bottom [expr {min($memory_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set m6_memory_offset [expr {fmod(fmod($m8_top + 1.5 - $memory_bottom, 3.0) + 3.0, 3.0)}]
set memory_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master} {
    continue
  }
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set right [expr {[[$inst getBBox] xMax] / double($dbu)}]
  set free_start $left
  set free_width -1.0
  for {set k -1} {$fabric_stripe_offset + $k * $fabric_stripe_pitch < $right} {incr k} {
    set start [expr {max($left, $fabric_stripe_offset + $k * $fabric_stripe_pitch + $fabric_stripe_width)}]
    set end [expr {min($right, $fabric_stripe_offset + ($k + 1) * $fabric_stripe_pitch)}]
    if {$end - $start > $free_width} {
      set free_start $start
      set free_width [expr {$end - $start}]
    }
  }
  set m5_offset [expr {fmod($free_start + 0.25 - $left, 1.152)}]

  set grid memory_[incr memory_index]
  set pattern ^[regsub -all {[][\\.()*+?^$|{}]} [$inst getName] {\\&}]$
  define_pdn_grid -macro -name $grid -instances [list $pattern] -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer M5 -width 0.312 -spacing 0.264 -pitch 1.152 -offset $m5_offset -snap_to_grid
  add_pdn_stripe -grid $grid -layer M6 -width 0.6 -spacing 2.4 -pitch 6.0 -offset $m6_memory_offset
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
}

# Partitions: their M6 supply pins meet the M9 straps
# Two columns of cuts keep the M7 landing under 0.64 um wide.
define_pdn_grid -macro -name partitions -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

# Pins' tracks in the band
# Each south port's wire runs straight up its pin's M5 track through the band to the buffer and the
# partition pin above it. The band's M6 obstruction from the floorplan kept every M5 strap out of the
# band but a few, and with it any stack to the M8 pair. For the grid it gives way to M5 obstructions
# on the pins' tracks, as wide as the pins, from which the grid keeps the layer's spacing, so that it
# keeps every M5 stub between the pins and none in a track. The floorplan's obstruction is put back
# after the grid.
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set band_top [expr {round($port_band * $dbu)}]
set die_bottom [[$block getDieArea] yMin]
set band_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == $die_bottom && [$box yMax] == $band_top} {
    lappend band_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set track_obstructions {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMin] <= $die_bottom} {
        lappend track_obstructions [odb::dbObstruction_create $block $m5 [$box xMin] $die_bottom [$box xMax] $band_top]
      }
    }
  }
}
puts "grid: [llength $track_obstructions] pin tracks kept clear in the port band"

# Feed pairs in the band
# The core grid's M5 straps, every 5.4 um, fall between the pins (0.432 um apart) only here and
# there, and a third of those stand under a bus stripe, where no stack may reach M8: such stubs were
# up to 75 um apart. So the band gets pairs of its own under the partitions, 0.12 um wide, VSS and
# VDD in two neighbouring gaps between pins, at least 5 um apart, wherever the column above is
# clear of bus stripes, memories and the core grid's straps. Each pair stops at the partition:
# M5 obstructions over its column from the partitions' top edge up keep it out of the strip, and go
# after the grid.
set south_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMin] <= $die_bottom} {
        lappend south_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set south_pins [lsort -real $south_pins]
proc feed_column_clear {low high} {
  global fabric_stripe_offset fabric_stripe_pitch fabric_stripe_width memory_spans
  # bus stripes, with room for the stack's M7 landing
  set k [expr {floor(($low - $fabric_stripe_offset) / $fabric_stripe_pitch)}]
  foreach j [list [expr {$k - 1}] $k [expr {$k + 1}]] {
    set start [expr {$fabric_stripe_offset + $j * $fabric_stripe_pitch - 0.3}]
    if {$high > $start && $low < $start + $fabric_stripe_width + 0.6} {
      return 0
    }
  }
  # memories with their halo and grid
  foreach span $memory_spans {
    if {$high > [lindex $span 0] - 1.5 && $low < [lindex $span 1] + 1.5} {
      return 0
    }
  }
  # the core grid's straps, VSS at 1.4 + 5.4 k and VDD 0.288 um east of it, 0.216 um wide, and
  # the pairs added in the channels
  set k [expr {floor(($low - 1.4) / 5.4)}]
  set pairs [concat [lmap j [list [expr {$k - 1}] $k [expr {$k + 1}]] {expr {1.4 + $j * 5.4}}] $::extra_m5_pairs]
  foreach pair $pairs {
    if {$high > $pair - 0.108 - 0.3 && $low < $pair + 0.288 + 0.108 + 0.3} {
      return 0
    }
  }
  return 1
}
set feed_pairs {}
set last_feed -1e9
foreach a [lrange $south_pins 0 end-2] b [lrange $south_pins 1 end-1] c [lrange $south_pins 2 end] {
  if {abs($b - $a - 0.432) > 0.001 || abs($c - $b - 0.432) > 0.001} {
    continue
  }
  set vss [expr {($a + $b) / 2}]
  set vdd [expr {($b + $c) / 2}]
  if {$vss - $last_feed < 5.0 || ![feed_column_clear [expr {$vss - 0.06}] [expr {$vdd + 0.06}]]} {
    continue
  }
  set inside 0
  foreach span $partition_spans {
    if {$vss > [lindex $span 0] && $vdd < [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.312 -pitch 5.4 -offset $vss -number_of_straps 1
  lappend feed_pairs [list $vss $vdd]
  set last_feed $vss
}
set feed_obstructions {}
set die_top [[$block getDieArea] yMax]
foreach pair $feed_pairs {
  lassign $pair vss vdd
  lappend feed_obstructions [odb::dbObstruction_create $block $m5 [expr {round(($vss - 0.06) * $dbu)}] \
    [expr {round($strip_bottom * $dbu)}] [expr {round(($vdd + 0.06) * $dbu)}] $die_top]
}
puts "grid: [llength $feed_pairs] feed pairs in the port band"

pdngen

foreach obstruction [concat $track_obstructions $feed_obstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach box $band_obstructions {
  odb::dbObstruction_create $block $m6 {*}$box
}

save_stage 2_pdn
