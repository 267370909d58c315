# Constraints of one mode as read at the revision's period, for the hand-off

source [file dirname [info script]]/lib/setup.tcl

set mode $::env(FLOW_MODE)
set output $::env(FLOW_SDC_OUT)

# The top reads its lanes' slow view, the lane its own cells.
if {$design eq "ibwt_top"} {
    source [file dirname [info script]]/top/setup.tcl
    read_top_views
    load_stage 7_route
} else {
    read_kit_views slow
    load_stage final
}

# Port delays count from the built tree's mean arrival, so the written file holds
# plain numbers and sources nothing from the sign-off.
set ::clock_tree_built 1
read_checked_sdc constraints/$design.$mode.sdc
if {$mode eq "func" && [info exists ::env(FLOW_EXTRA_SDC)]} {
    foreach path $::env(FLOW_EXTRA_SDC) {
        read_checked_sdc $path
    }
}
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $output]
write_sdc -no_timestamp $output
if {![file exists $output] || [file size $output] == 0} {
    fail_flow "$output was not written"
}
