source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl

# Released cells back to PLACED once the ECO's repair has run
# The patch stage held them as FIRM, and nothing else in the flow sets that status.
load_stage 5_eco {slow}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "eco: $count released cells set back to PLACED"
save_stage 5_eco
