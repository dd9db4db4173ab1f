source [file dirname [info script]]/../common.tcl
source $flow_dir/chan/setup.tcl
source $flow_dir/chan/abstract.tcl

# One corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output, which
# hides hold misses at the top.
set corner $::env(CORNER)
load_stage 6_final $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set views_dir $results_dir/views
file mkdir $views_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_partition_abstract $views_dir/$design.lef
}
