# Lane detailed route

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/timing.tcl
source [file dirname [info script]]/setup.tcl

read_kit_corners
load_stage 6_groute
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $db_dir/6_groute.guide

# Detailed route
detailed_route -output_drc $report_dir/7_route.drc.rpt -verbose 1
save_stage 7_route

# Router markers, counted afresh
set marker_report $report_dir/7_route.check.rpt
file delete $marker_report
detailed_route -check_only -output_drc $marker_report
if {![file exists $marker_report]} {
    fail_flow "the router wrote no marker report"
}
set file [open $marker_report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "Router markers after detailed route: $markers"

# Timing on extracted wires
# The extraction drops the router's patches, so it comes after the database is saved.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners 7_route

if {$markers} {
    fail_flow "the router left $markers markers, see $marker_report"
}
