# Lane global route, with timing repair on the routed estimates

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/timing.tcl
source [file dirname [info script]]/setup.tcl

read_kit_corners
load_stage 5_cts
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_kit_parasitics
set_kit_dont_use

# M5 off the memory pin edges
# The memory pins are 24 nm squares on M4, and the macro's own supply bars start
# 48 nm further in. A via dropped onto such a pin needs an M4 patch that reaches
# those bars, so the pins must be entered on M4 from the channel. A strip of M5
# blockage over each pin column keeps the router from landing vias there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_margin [expr {round(0.05 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $pins]} continue
    set x_min [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set y_min [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
    set y_max [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    odb::dbObstruction_create $block $m5 [expr {$x_min - $strip_margin}] [expr {$y_min - $strip_margin}] \
        [expr {$x_max + $strip_margin}] [expr {$y_max + $strip_margin}]
}

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/6_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 6_groute_first

# Timing repair
# As after the tree, the scan links are timed for hold with scan_en free.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental
check_placement -verbose

# Checks and reports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
check_constrained 6_groute
check_supplies
report_corners 6_groute

save_stage 6_groute
write_guides $db_dir/6_groute.guide
