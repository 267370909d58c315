# Top abstract and timing view for the chip, one corner a session

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

set corner $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Each corner's cells go with the lane's view of the same corner.
set lane_corner_lib [file dirname $lane_lib]/ibwt_lane_$corner.lib
if {![file exists $lane_corner_lib]} {
    fail_flow "lane view $lane_corner_lib is missing"
}
read_kit_liberty $corner
read_liberty $lane_corner_lib
load_stage 7_route

# The driving cells come out of the constraints, because the timing model would
# count the clock port's driver into every arc.
set source [open $::env(FLOW_SDC)]
set view_sdc $view_dir/$design.$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_checked_sdc $view_sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
