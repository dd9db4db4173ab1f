source [file dirname [info script]]/../common.tcl
source $flow_dir/chan/setup.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design

# Scan flops
source $flow_dir/scan_insert.tcl

# Partition outline from cell area
# The height solves width * height = area with width - height = offset, which makes
# four partitions, three channels and the macro strip a 4:1 die.
set block [ord::get_db_block]
set area [cell_area $block]
set core_area [expr {$area / $target_utilization}]
set offset [expr {$top_strip_height - (3 * $partition_channel + 2 * $die_edge_margin) / $die_aspect}]
set height [expr {(sqrt($offset * $offset + 4 * $core_area) - $offset) / 2}]
set height [expr {2 * $row_height * round($height / (2 * $row_height))}]
set width [expr {$partition_grid * round($core_area / $height / $partition_grid)}]
puts [format "partition: cell area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $area $width $height [expr {100.0 * $area / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Pins
source $flow_dir/chan/pins.tcl

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
