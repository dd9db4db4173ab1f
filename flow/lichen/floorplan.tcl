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
set height [expr {2 * $row_height * ceil(($partition_height + $top_strip_height) / (2 * $row_height))}]
set width [expr {$partition_grid * round($die_aspect * $height / $partition_grid)}]
set margin [snap_down [expr {($width - 4 * $partition_width - 3 * $channel) / 2}] $partition_grid]
if {$margin < 0} {
  puts "error: four partitions of $partition_width um do not fit a die of $width um"
  exit 1
}
set strip_bottom $partition_height
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, edge margin %.3f um, strip from %.2f um" \
  $width $height $partition_width $partition_height $channel $margin $strip_bottom]
puts [format "top cell area %.1f um2, partitions and macros %.1f um2" [cell_area $block] [macro_area $block]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Partitions west to east along the south edge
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
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
}

# Memories in facing pairs
# Retransmit banks stand west of the centre and reorder banks east, each store's descriptor
# bank nearest the centre, so the two descriptors form the middle pair. Banks then go outward
# in pairs: the western macro of a pair is mirrored, so both face the channel between them.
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

set memory [$db findMaster $memory_master]
set memory_width [expr {[$memory getWidth] / double($dbu)}]
set memory_height [expr {[$memory getHeight] / double($dbu)}]
set centre [snap [expr {$width / 2}] $site_width]
set memory_y [expr {$strip_bottom + $row_height * round(($height - $strip_bottom - $memory_height) / 2 / $row_height)}]
set pair_width [expr {2 * $memory_width + $pair_channel}]
set pair_gap [expr {($centre - $memory_width - $pair_channel / 2 - $strip_end_reserve) / 4 - $pair_width}]
puts [format "memory pairs %.2f um wide, %.2f um apart, macros at y %.2f um" $pair_width $pair_gap $memory_y]

proc place_memory {inst x y orient} {
  global dbu site_width
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x $site_width] * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

place_memory [lindex $retransmit 0] [expr {$centre - $pair_channel / 2 - $memory_width}] $memory_y MY
place_memory [lindex $reorder 0] [expr {$centre + $pair_channel / 2}] $memory_y R0
set west_edge [expr {$centre - $pair_channel / 2 - $memory_width}]
set east_edge [expr {$centre + $pair_channel / 2 + $memory_width}]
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

# Pins
source $flow_dir/lichen/pins.tcl

# Rows in the strip only
# The channels between partitions carry wires, and their cells would need power there.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($strip_bottom * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
