# Top, ECO round 1: timing at the revision's period and repair of what it shows

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/top/setup.tcl
source [file dirname [info script]]/common.tcl

set round round1
set start $::env(ECO_START)
if {![file exists $start]} {
    fail_flow "start database $start is missing"
}

# Start database and constraints
# The lanes are timed by the revision's own lane views.
read_top_scene_views
read_db $start
set ::clock_tree_built 1
eco_read_modes $design $::env(ECO_SDC)
set_kit_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Analysis on extracted wires
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
puts "Before round 1 at $::env(CLK_CORE_PERIOD) ps:"
set needs [eco_needs [eco_report $round before]]

# Repair
if {[llength $needs]} {
    puts "Round 1 repairs: $needs"
    set changed [eco_repair $needs $setup_margin $hold_margin $filler_cells]
    puts "Round 1 changed $changed instances"
    extract_parasitics -for_timing -ext_model_file $rules
    puts "After round 1:"
    set needs [eco_needs [eco_report $round after]]
} else {
    puts "Round 1 finds nothing to repair, and the database is written unchanged"
    eco_report $round after
}

# Round database and views
save_stage 7_route
write_def $db_dir/final.def
write_verilog -remove_cells $physical_cells $db_dir/final.v
if {[llength $needs]} {
    fail_flow "round 1 leaves misses: $needs"
}
