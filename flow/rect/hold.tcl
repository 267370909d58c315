# Rectangular derivative: hold repair on the routed database, fast corner alone
#
# FLOW_CORNER=fast: reads the route stage's 6_route with the fast cell views and
# the lane's fast view only, so that no clock latency of the slow corner enters
# the fast one, and repairs hold in both modes to rect_hold_margin. Only the new
# buffers are legalized, every other cell is held where it stands, and only the
# nets whose pins changed are routed again. Writes 7_hold (database, DEF,
# netlist) and the list of added cells.
# FLOW_CORNER=slow: reads 7_hold with the slow views alone and stops if the
# repair took setup of either mode below zero.

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../top/figures.tcl

# The router's own wiring check comes from the route hook, as in the route stage.
if {![info exists ::env(FLOW_ROUTE_HOOK)] || ![file readable $::env(FLOW_ROUTE_HOOK)]} {
    fail_flow "FLOW_ROUTE_HOOK names no readable route hook"
}
source $::env(FLOW_ROUTE_HOOK)

set round 7_hold
set corner $::env(FLOW_CORNER)
if {$corner ni {fast slow}} {
    fail_flow "FLOW_CORNER is $corner, not fast or slow"
}
if {$corner eq "fast"} {
    set libs [concat $::env(FLOW_FAST_LIBS) [list $::lane_fast_lib]]
    set check min
    set start 6_route
} else {
    set libs [concat $::env(FLOW_SLOW_LIBS) [list $::lane_lib]]
    set check max
    set start 7_hold
}
if {![file exists $::lane_fast_lib] || ![file exists $::lane_lib]} {
    fail_flow "a lane view is missing"
}
foreach lib $libs {
    read_liberty $lib
}
load_stage $start
set ::clock_tree_built 1
read_top_modes
foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_kit_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing

proc hold_stage_figures {label} {
    set figures {}
    foreach mode {func shift} {
        set scene ${mode}_$::corner
        set worst [worst_slack -$::check -scene $scene]
        set total [total_negative_slack -$::check -scene $scene]
        set under [llength [find_timing_paths -path_delay $::check -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $::rect_hold_margin]]
        puts [format "%s %s %s: worst %.2f ps, total negative %.2f ps, %d endpoints under %.1f ps" \
            $label $scene [expr {$::check eq "min" ? "hold" : "setup"}] $worst $total $under $::rect_hold_margin]
        report_checks -path_delay $::check -scene $scene -group_path_count 10 -fields {slew cap fanout} \
            > $::report_dir/$::round.$label.$scene.$::check.txt
        lappend figures $worst
    }
    return [tcl::mathfunc::min {*}$figures]
}

if {$corner eq "slow"} {
    set worst [hold_stage_figures after]
    if {$worst < 0} {
        fail_flow "the hold repair took setup to [format %.2f $worst] ps at the slow corner"
    }
    puts "Hold stage: setup at the slow corner [format %.2f $worst] ps"
    exit
}

hold_stage_figures before
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

# Passes of targeted buffering
# Each pass puts one hold buffer in front of the pin of every functional-mode
# endpoint under the margin, legalizes the new buffers with every other cell
# held where it stands, routes the changed nets again and extracts. The scan
# mode's hold paths only gain delay from these buffers; the slow session checks
# setup of both modes.
remove_fillers
set added {}
for {set pass 1} {$pass <= $rect_hold_passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -scenes func_fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $rect_hold_margin]
    if {[llength $ends] == 0} {
        break
    }
    global_route -start_incremental
    set new {}
    foreach path_end $ends {
        set pin [get_property $path_end endpoint]
        lappend new [insert_buffer -buffer_cell [get_lib_cells */$rect_hold_buffer] -load_pins $pin \
            -buffer_name hold_stage_buf -net_name hold_stage_net]
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set new_insts {}
    foreach inst $new {
        if {[catch {$inst getName} name]} {
            set name [get_full_name $inst]
        }
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL"} {
            fail_flow "inserted buffer $name is not in the database"
        }
        lappend new_insts $db_inst
        dict set places [$db_inst getName] [$db_inst getLocation]
        foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    lappend added {*}$new_insts
    global_route -end_incremental
    set marker_report $report_dir/$round.pass$pass.drc.rpt
    file delete $marker_report
    detailed_route -output_drc $marker_report -verbose 1
    set markers [count_markers $marker_report]
    if {$markers} {
        fail_flow "the router left $markers markers in hold pass $pass, see $marker_report"
    }
    extract_parasitics -ext_model_file $rules -for_timing
    puts [format "Hold pass %d: %d buffers, worst functional hold at the fast corner %.2f ps" \
        $pass [llength $ends] [worst_slack -min -scene func_fast]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        fail_flow "cell $name moved during the hold stage"
    }
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
set wiring_faults [route_hook_wiring_faults]
detailed_route -check_only -output_drc $report_dir/$round.check.rpt
set markers [count_markers $report_dir/$round.check.rpt]
if {$markers || $wiring_faults} {
    fail_flow "$markers router markers and $wiring_faults wiring faults remain, see $report_dir/$round.check.rpt"
}
set file [open $report_dir/$round.added.txt w]
foreach inst $added {
    puts $file [format "%-28s %s" [[$inst getMaster] getName] [$inst getName]]
}
close $file

extract_parasitics -ext_model_file $rules -for_timing
set worst [hold_stage_figures after]
save_stage $round
write_verilog -remove_cells $physical_cells $db_dir/$round.v
if {$worst < 0} {
    fail_flow "hold still misses by [format %.2f $worst] ps at the fast corner"
}
puts "Hold stage: [llength $added] cells added, hold at the fast corner [format %.2f $worst] ps"
