source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl

read_physical_views
read_lef $::env(PARTITION_LEF)
read_timing_views
read_verilog $::env(NETLIST)
link_design $design

# Scan flops
source $flow_dir/scan_insert.tcl

# Die outline from the partition and the macro strip
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster $partition_master]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set channel [expr {$partition_grid * ceil($partition_channel / $partition_grid)}]
set strip_height [expr {2 * $row_height * ceil(($partition_height + $top_strip_height) / (2 * $row_height))}]
set width [expr {$partition_grid * round($die_aspect * $strip_height / $partition_grid)}]
set height [expr {$strip_height + $port_band}]
set margin [snap_down [expr {($width - 4 * $partition_width - 3 * $channel) / 2}] $partition_grid]
if {$margin < 0} {
  puts "error: four partitions of $partition_width um do not fit a die of $width um"
  exit 1
}
set strip_bottom [expr {$port_band + $partition_height}]
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, edge margin %.3f um, port band %.2f um, strip from %.2f um" \
  $width $height $partition_width $partition_height $channel $margin $port_band $strip_bottom]
puts [format "top cell area %.1f um2, partitions and macros %.1f um2" [cell_area $block] [macro_area $block]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Partitions west to east along the port band
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  set x [expr {$margin + $index * ($partition_width + $channel)}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($port_band * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Memories in facing pairs
# Retransmit banks stand west of the centre and reorder banks east. Each store's descriptor bank
# is nearest the centre and faces the central channel, which stays free of macros for the wires
# that cross between the stores. Banks then go outward in pairs: the western macro of a pair is
# mirrored, so both face the channel between them.
set retransmit {}
set reorder {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $memory_master} {
    continue
  }
  set rank [expr {[string match $descriptor_pattern $name] ? 0 : 1}]
  if {[string match $retransmit_pattern $name]} {
    lappend retransmit [list $rank $name $inst]
  } elseif {[string match $reorder_pattern $name]} {
    lappend reorder [list $rank $name $inst]
  } else {
    puts "error: memory $name belongs to neither store"
    exit 1
  }
}
set retransmit [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $retransmit]] {lindex $entry 2}]
set reorder [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $reorder]] {lindex $entry 2}]
if {[llength $retransmit] != 9 || [llength $reorder] != 9} {
  puts "error: expected nine macros per store, found [llength $retransmit] and [llength $reorder]"
  exit 1
}

# The macro row sits below a band for the switch-side registers, and leaves the wider band
# above the partitions for the crossbars. The central channel is one gap wide.
set memory [$db findMaster $memory_master]
set memory_width [expr {[$memory getWidth] / double($dbu)}]
set memory_height [expr {[$memory getHeight] / double($dbu)}]
set centre [snap [expr {$width / 2}] $site_width]
# The macro's M4 pins are on track only where its origin is on the M4 pitch as well as on a row, so
# the row is snapped to both (2.16 um).
set memory_grid [expr {8 * $row_height}]
set memory_y [expr {$memory_grid * floor(($height - $memory_north_band - $memory_height) / $memory_grid)}]
set pair_width [expr {2 * $memory_width + $pair_channel}]
set pair_gap [expr {($centre - $strip_end_reserve - $memory_width - 4 * $pair_width) / 4.5}]
puts [format "memory pairs %.2f um wide, %.2f um apart, central channel %.2f um, macros at y %.2f um" \
  $pair_width $pair_gap $pair_gap $memory_y]
puts [format "bands: %.2f um above the partitions, %.2f um under the north edge" \
  [expr {$memory_y - $strip_bottom}] [expr {$height - $memory_y - $memory_height}]]

proc place_memory {inst x y orient} {
  global dbu site_width
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x $site_width] * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set west_edge [expr {$centre - $pair_gap / 2 - $memory_width}]
set east_edge [expr {$centre + $pair_gap / 2 + $memory_width}]
place_memory [lindex $retransmit 0] $west_edge $memory_y MY
place_memory [lindex $reorder 0] [expr {$east_edge - $memory_width}] $memory_y R0
for {set pair 0} {$pair < 4} {incr pair} {
  set outer [expr {$west_edge - $pair_gap - $pair * ($pair_width + $pair_gap)}]
  place_memory [lindex $retransmit [expr {2 * $pair + 1}]] [expr {$outer - $memory_width}] $memory_y R0
  place_memory [lindex $retransmit [expr {2 * $pair + 2}]] [expr {$outer - $pair_width}] $memory_y MY
  set inner [expr {$east_edge + $pair_gap + $pair * ($pair_width + $pair_gap)}]
  place_memory [lindex $reorder [expr {2 * $pair + 1}]] $inner $memory_y MY
  place_memory [lindex $reorder [expr {2 * $pair + 2}]] [expr {$inner + $memory_width + $pair_channel}] $memory_y R0
}
set retransmit_west [expr {$west_edge - 4 * ($pair_width + $pair_gap)}]
set reorder_east [expr {$east_edge + 4 * ($pair_width + $pair_gap)}]

# Chip-level bus stripes on M7
set stripes 0
for {set x $fabric_stripe_offset} {$x < $width} {set x [expr {$x + $fabric_stripe_pitch}]} {
  create_obstruction -region [list $x 0 [expr {min($x + $fabric_stripe_width, $width)}] $height] -layer $fabric_layer
  incr stripes
}
puts "fabric: $stripes stripes on $fabric_layer"

# Port band above M5
# The buffers' wires reach the partitions' pins on M5 from below, so the band gets no supply straps
# above M5, and with them none of the M5 stubs that would stand in the pins' tracks.
create_obstruction -region [list 0 0 $width $port_band] -layer M6

# Pins
source $flow_dir/lichen/pins.tcl

# Rows in the strip and the port band's buffer rows only
# The channels between partitions carry wires, and their cells would need power there. The upper
# part of the band is left to the wires from the buffers to the partitions' pins.
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= round($port_rows * $row_height * $dbu) && $y < round($strip_bottom * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Store sides
# The placer spreads each store's logic along the whole strip and doubles the traffic across the
# centre. Registers of the transmit side are held west of the central channel's far edge and those
# of the receive side east of its near edge, with the gates whose every grouped neighbour is on one
# side. The placer keeps the cells of no region out of all regions, so the gates left over join the
# side of most of their neighbours, and the register block and test logic the transmit side. The
# sides guide global placement only and are dropped after it.
proc store_side {name pattern left right} {
  global block dbu strip_bottom height
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($height * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  return $group
}
set sides [list [store_side transmit_side $retransmit_pattern 0 [expr {$centre + $pair_gap / 2}]] \
  [store_side receive_side $reorder_pattern [expr {$centre - $pair_gap / 2}] $width]]

for {set pass 0} {$pass < $side_passes} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $side_fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr votes [$group getName]
        }
      }
    }
    if {[dict size $votes] == 1} {
      lappend joined [list $inst [lindex [dict keys $votes] 0]]
    }
  }
  foreach entry $joined {
    lassign $entry inst name
    [$block findGroup $name] addInst $inst
  }
  puts "sides: pass $pass joined [llength $joined] gates"
}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set votes [dict create transmit_side 0 receive_side 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  set name [expr {[dict get $votes receive_side] > [dict get $votes transmit_side] ? "receive_side" : "transmit_side"}]
  [$block findGroup $name] addInst $inst
}
foreach group $sides {
  puts "[$group getName]: [llength [$group getInsts]] cells"
}

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Port band rows under the partitions
# The macro halo cuts the band's rows wherever a partition stands above them, so the gaps are
# filled with rows again and given taps at the same spacing.
set tap_master [$db findMaster $tap_cell]
set site_width_dbu [expr {round($site_width * $dbu)}]
set band_rows 0
for {set y 0} {$y < round($port_rows * $row_height * $dbu)} {incr y [expr {round($row_height * $dbu)}]} {
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      lappend pieces [list [$box xMin] [$box xMax] $row]
    }
  }
  set pieces [lsort -integer -index 0 $pieces]
  set template [lindex $pieces 0 2]
  set from 0
  set east [expr {round($width * $dbu)}]
  foreach piece [concat $pieces [list [list $east $east {}]]] {
    lassign $piece left right
    set sites [expr {($left - $from) / $site_width_dbu}]
    if {$sites > 0} {
      set name port_band_row_$band_rows
      odb::dbRow_create $block $name [$template getSite] $from $y [$template getOrient] HORIZONTAL $sites $site_width_dbu
      set offset [expr {($y / round($row_height * $dbu)) % 2 ? $tap_distance / 2 : 0}]
      for {set x [expr {$from / double($dbu) + $offset + 1.0}]} {$x < $left / double($dbu) - 1.0} {set x [expr {$x + $tap_distance}]} {
        set tap [odb::dbInst_create $block $tap_master ${name}_tap_[expr {round($x)}]]
        $tap setOrient [$template getOrient]
        $tap setLocation [expr {round([snap $x $site_width] * $dbu)}] $y
        $tap setPlacementStatus FIRM
      }
      incr band_rows
    }
    set from $right
  }
}
puts "port band: $band_rows rows under the partitions"

save_stage 1_floorplan
