source [file dirname [info script]]/../common.tcl
source $flow_dir/lichen/setup.tcl
source $flow_dir/lichen/abstract.tcl

# One corner and one mode a session
# With several corners loaded, every view would get the slow corner's clock-to-output, which
# hides hold misses at the chip. The modes are merged into one view per corner afterwards.
set corner $::env(CORNER)
set mode $::env(MODE)
load_stage 6_final $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set liberty $::env(LIBERTY)
file mkdir [file dirname $liberty]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $liberty
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
  write_top_abstract $::env(ABSTRACT)
}
