# Timing ECO: a routed database timed unchanged at the revision's period
#
# Reads ECO_START (the lane's final database, or the top's routed one with the
# lane views that the environment names), both modes at both corners on
# extracted wires, and writes for each scene the setup and hold figures by path
# class and the ten worst paths with their structure. Nothing is changed or
# saved.

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/$::env(FLOW_LEVEL)/setup.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/paths.tcl

set label $::env(ECO_LABEL)
set start $::env(ECO_START)
if {![file exists $start]} {
    fail_flow "start database $start is missing"
}

if {$::env(FLOW_LEVEL) eq "top"} {
    read_top_scene_views
} else {
    set ::scene_libs(slow) $::env(FLOW_SLOW_LIBS)
    set ::scene_libs(fast) $::env(FLOW_FAST_LIBS)
    foreach lib [lsort -unique [concat $::scene_libs(slow) $::scene_libs(fast)]] {
        read_liberty $lib
    }
}
read_db $start
set ::clock_tree_built 1
eco_read_modes $design $::env(ECO_SDC)
set_kit_parasitics
if {$::env(FLOW_LEVEL) eq "top"} {
    set_wire_rc -clock -layer $clock_estimate_layer
}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

puts "$label: $start at $::env(CLK_CORE_PERIOD) ps"
eco_report $label analysis
eco_write_analysis $label
