# Flat timing of the top with its four lanes, one corner and one mode a session

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set check_dir $::env(FLOW_CHECK_DIR)
set lane_dir $::env(FLOW_LANE_BUILD)
file mkdir $check_dir
set name flat_${mode}_$corner

# Netlists and parasitics
# Both routed netlists are read, so every lane copy is timed with its own cells
# and wires. Each copy takes the lane's SPEF under its instance path.
set inputs [list $lane_dir/db/final.v $db_dir/final.v \
    $build_dir/views/${design}_$corner.spef $lane_dir/views/ibwt_lane_$corner.spef]
foreach path $inputs {
    if {![file exists $path]} {
        fail_flow "flat timing input $path is missing"
    }
}
read_kit_liberty $corner
read_verilog $lane_dir/db/final.v
read_verilog $db_dir/final.v
link_design $design

set lanes [get_cells -quiet -filter "ref_name == ibwt_lane" *]
if {[llength $lanes] != 4} {
    fail_flow "expected four lane instances, found [llength $lanes]"
}
read_spef $build_dir/views/${design}_$corner.spef
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_dir/views/ibwt_lane_$corner.spef
}

# Constraints
# The mode's top constraints cover the lanes too, because a lane's ports are
# internal pins here. Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_checked_sdc constraints/${design}.$mode.sdc
if {$mode eq "func" && [info exists ::env(FLOW_EXTRA_SDC)]} {
    foreach path $::env(FLOW_EXTRA_SDC) {
        read_checked_sdc $path
    }
}
set_propagated_clock [all_clocks]

# Constraint check
# An input port that nothing reads counts as an unconstrained endpoint when the
# netlist is read from Verilog. The register port has such bits by design, so
# those ports are taken off the list, and every other line fails the check.
set unread {}
foreach port [get_ports -quiet * -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
        lappend unread [get_full_name $port]
    }
}
set path $check_dir/$name.check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks > $path
set file [open $path]
set lines {}
foreach line [split [read $file] \n] {
    set item [string trim $line]
    if {$item eq "" || $item in $unread || [string match "Warning: There are * unconstrained endpoints." $item]} {
        continue
    }
    lappend lines $item
}
close $file
puts "Unread input ports: [llength $unread]"
if {[llength $lines]} {
    puts [join [lrange $lines 0 30] \n]
    fail_flow "check_setup reports [llength $lines] lines, see $path"
}

# Slack
set figures [dict create]
dict set figures setup_wns_ps [worst_slack -max]
dict set figures setup_tns_ps [total_negative_slack -max]
dict set figures hold_wns_ps [worst_slack -min]
dict set figures hold_tns_ps [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $check_dir/$name.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $check_dir/$name.hold_paths.txt

set file [open $check_dir/$name.figures.txt w]
dict for {figure value} $figures {
    puts $file [format "%-14s %.1f" $figure $value]
}
close $file
puts "Flat timing, $mode mode, $corner corner:"
dict for {figure value} $figures {
    puts [format "  %-14s %.1f" $figure $value]
}

foreach check {setup hold} {
    if {[dict get $figures ${check}_wns_ps] < 0} {
        fail_flow "flat $check slack is negative in the $mode mode at the $corner corner"
    }
}
puts "FLAT TIMING PASS $mode $corner"
