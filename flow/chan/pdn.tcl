source [file dirname [info script]]/../common.tcl
source $flow_dir/chan/setup.tcl

load_stage 1_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the partition's supply pins
# The M5 straps stop short of the outer rails at the north and south edges, where the M5 signal
# pins stand. Thin M3 straps, one beside each M5 strap and one halfway between, tie those rails to
# the next rail of their net. The south rows hold the lane capture and output registers, whose
# current needs the halfway straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.018 -spacing 0.378 -pitch 2.7 -offset 0.192
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# North pair
# The regular pitch can leave the north rows up to 5 um from the last M6 pair, with the M5 straps
# cut short by the pins there. One more pair then stands 1.3 um below the north edge.
set block [ord::get_db_block]
set core_top [expr {[[$block getCoreArea] yMax] / double([$block getDbUnitsPerMicron])}]
set last_pair_top [expr {0.513 + 5.4 * floor(($core_top - 0.513 - 0.672) / 5.4) + 0.672}]
if {$core_top - $last_pair_top > 2.7} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {$core_top - 1.3}] \
    -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

save_stage 2_pdn
