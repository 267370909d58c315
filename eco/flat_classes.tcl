# Timing ECO: flat timing of a top and its four lanes by path class
#
# One mode and one corner a session, like the flat timing check, with the
# netlists and parasitics that the environment names, so that any pair of
# rounds of the two levels can be timed together. Writes the setup and hold
# tables by class, lane-top crossings among them, and the figures.

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/top/setup.tcl
source [file dirname [info script]]/paths.tcl

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set label $::env(FLAT_LABEL)
set out_dir $::env(FLOW_CHECK_DIR)
file mkdir $out_dir
foreach name {FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
    if {![file exists $::env($name)]} {
        fail_flow "flat input $::env($name) is missing"
    }
}
read_kit_liberty $corner
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $design
set lanes [get_cells -quiet -filter "ref_name == ibwt_lane" *]
if {[llength $lanes] != 4} {
    fail_flow "expected four lane instances, found [llength $lanes]"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}
set ::clock_tree_built 1
read_checked_sdc constraints/${design}.$mode.sdc
if {$mode eq "func"} {
    read_checked_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]

set ::path_flat 1
set path $out_dir/$label.${mode}_$corner.txt
set file [open $path w]
puts $file "Flat timing at $::env(CLK_CORE_PERIOD) ps, $label, $mode mode, $corner corner"
puts $file "  lane netlist $::env(FLAT_LANE_NETLIST), top netlist $::env(FLAT_TOP_NETLIST)"
foreach check {setup hold} {
    write_path_class_table $file "$check, one worst path per endpoint" $check {}
}
puts $file [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $file
puts "Flat classes: $path"
