# Common setup of every layout step

set design $::env(FLOW_DESIGN)
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set db_dir $build_dir/db
set report_dir $build_dir/reports
file mkdir $db_dir $report_dir

set flow_lib_dir [file dirname [file normalize [info script]]]
foreach part {libraries database reports checks scan} {
    source $flow_lib_dir/$part.tcl
}
