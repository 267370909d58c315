# Lane abstract and timing view for the top, one corner a session

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

set corner $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_kit_views $corner
load_stage 4_place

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
read_checked_sdc $view_sdc
set_kit_parasitics
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
