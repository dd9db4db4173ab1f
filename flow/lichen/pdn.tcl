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

# Strip: rails, M5, M6 and M8 straps
# Each M8 strap lies in the gap between two M6 pairs, so the stacked vias from M5 to M8
# never land on an M6 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 pair stands 1.3 um in from the west edge, clear of the ends of the register port's
# M4 pins, whose end-of-line rule reached the M4 landings of a pair at 0.3 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.3
set strip_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set strip_bottom $strip_top
foreach row [$block getRows] {
  set strip_bottom [expr {min($strip_bottom, [[$row getBBox] yMin] / double($dbu))}]
}
set m6_offset [expr {5.4 * ceil($strip_bottom / 5.4) + 0.513}]
set m8_offset [expr {$m6_offset - 0.513 + 2.749}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset \
  -number_of_straps [expr {int(($strip_top - $m6_offset - 0.672) / 5.4) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset $m8_offset \
  -number_of_straps [expr {int(($strip_top - $m8_offset - 5.4) / 10.8) + 1}]

# M9 between the chip-level bus stripes on M7, two pairs to a stripe pitch
set m9_offsets [list [expr {$fabric_stripe_offset + $fabric_stripe_width + 1.0}] \
  [expr {$fabric_stripe_offset + $fabric_stripe_width + 9.0}]]
foreach offset $m9_offsets {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch $fabric_stripe_pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories: their M4 supply stripes meet the M5 straps
define_pdn_grid -macro -name memories -cells $memory_master -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

# Partitions: their M6 supply pins meet the M9 straps
define_pdn_grid -macro -name partitions -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M9}

pdngen

save_stage 2_pdn
