# Top global and detailed routing

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/figures.tcl

# The router's own steps (repair on extracted wires, wiring check) come from a
# hook, so that this script keeps to OpenROAD's commands.
if {![info exists ::env(FLOW_ROUTE_HOOK)] || ![file readable $::env(FLOW_ROUTE_HOOK)]} {
    fail_flow "FLOW_ROUTE_HOOK names no readable route hook"
}
source $::env(FLOW_ROUTE_HOOK)
foreach hook {route_hook_repair_extracted route_hook_wiring_faults} {
    if {[info procs $hook] eq ""} {
        fail_flow "the route hook $::env(FLOW_ROUTE_HOOK) defines no $hook"
    }
}

read_top_scene_views
load_stage 5_cts
set ::clock_tree_built 1
read_top_modes
define_top_scenes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_kit_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# M5 off the output buffer pin edges
# The buffer pins are 24 nm squares on M4 with the macro's supply bars just inside
# them, so a via dropped onto a pin breaks spacing. A strip of M5 blockage over
# each pin column makes the router enter them on M4 from the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_margin [expr {round(0.05 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set boxes [lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        $iterm getBBox
    }]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    odb::dbObstruction_create $block $m5 [expr {$x_min - $strip_margin}] [expr {$y_min - $strip_margin}] \
        [expr {$x_max + $strip_margin}] [expr {$y_max + $strip_margin}]
}

# Global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/6_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_top_stage 6_grt_first

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
check_constrained_tree 6_grt
report_clock_arrivals 6_grt
set figures [report_top_stage 6_grt]
save_stage 6_grt

# Detailed routing starts only from a nearly met clock. Overflow has stopped the
# global route already.
if {[dict get $figures func_slow_setup_wns_ps] < -$route_setup_allowance} {
    fail_flow "setup misses by [dict get $figures func_slow_setup_wns_ps] ps on the global routes"
}

# Detailed route
detailed_route -output_drc $report_dir/7_route.drc.rpt -verbose 1

# Repair on extracted wires
# The routed clk_core tree comes out some 50 ps earlier than its estimate, which
# takes that much hold slack from paths that start at a port, so hold is repaired
# once more on the extracted wires, at both corners of both modes.
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_top_stage 7_route_first
route_hook_repair_extracted $setup_margin $hold_margin $rules

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
set wiring_faults [route_hook_wiring_faults]
detailed_route -check_only -output_drc $report_dir/7_route.check.rpt
set markers [count_markers $report_dir/7_route.check.rpt]
# The L top saves its route as 6_route, ahead of the register port's ECO, which
# writes 7_route and the final views.
if {[info exists ::env(FLOW_ROUTE_STAGE)]} {
    save_stage $::env(FLOW_ROUTE_STAGE)
    write_verilog -remove_cells $physical_cells $db_dir/$::env(FLOW_ROUTE_STAGE).v
} else {
    save_stage 7_route

    # Final views
    write_def $db_dir/final.def
    write_verilog -remove_cells $physical_cells $db_dir/final.v
}

# Timing on extracted wires
extract_parasitics -ext_model_file $rules -for_timing
report_clock_arrivals 7_route
report_clock_skew > $report_dir/7_route.skew.txt
report_top_stage 7_route
puts "Router markers: $markers, wiring faults: $wiring_faults"
if {$markers || $wiring_faults} {
    fail_flow "$markers router markers and $wiring_faults wiring faults remain"
}
