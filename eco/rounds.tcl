# Timing ECO to 1 GHz: the frame of a round
#
# A round reads the database of the round before it (the first, the routed
# 820 MHz one), times both modes at both corners on extracted wires, applies
# the round's own repair, legalizes only the new cells while every start cell
# (resized ones at their own origin) is held LOCKED, routes again only the nets whose pins changed,
# fills, and times again. It writes the round's database, DEF and netlist, the
# list of changed instances, and the figures and path tables before and after.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/paths.tcl

# The SLVT fillers, which the fill beside an SLVT cell needs
set ::eco_slvt_fill {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc eco_round_read {start} {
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
    # The SLVT cells' LEF, which the 820 MHz databases were not built with
    set db [ord::get_db]
    foreach lef $::env(FLOW_CELL_LEFS) {
        set name [file rootname [file tail $lef]]
        if {[$db findLib $name] eq "NULL"} {
            read_lef -library $lef
        }
    }
    set ::clock_tree_built 1
    eco_read_modes $::design $::env(ECO_SDC)
    set_kit_parasitics
    if {$::env(FLOW_LEVEL) eq "top"} {
        set_wire_rc -clock -layer $::clock_estimate_layer
    }
    set_kit_dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    eco_round_extract
}

proc eco_round_extract {} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

proc eco_round_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Resized cells that no longer fit where they stand
# A start cell keeps its place: a resized cell goes back to its own origin,
# which the resizer shifts to keep the cell's center, and an upsized one must fit there,
# between the cells beside it in its row (fillers are out at this point). Where
# it does not, it goes back to its own size in the Vt that the repair chose
# (or to its start master), and is kept from further resizing. Returns the
# count of cells put back.
set ::eco_kept {}
proc eco_fit_in_place {before places} {
    set block [ord::get_db_block]
    # The resizer keeps a resized cell's center, and may shift a neighbour to
    # make room: put every start cell's origin back first
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
            $inst setLocation {*}[dict get $places $name]
        }
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set core [$block getCoreArea]
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        set was [dict get $before $name]
        set master [$inst getMaster]
        if {$was eq [$master getName]} {
            continue
        }
        lassign [dict get $places $name] x y
        # A cell of its start width stays within its own place
        if {[$master getWidth] <= [[[ord::get_db] findMaster $was] getWidth]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set x1 [expr {$x0 + [$master getWidth]}]
        set fits [expr {$x1 <= [$core xMax]}]
        foreach other [dict get $rows [$box yMin]] {
            lassign $other ox0 ox1 oname
            if {$oname ne $name && $ox0 < $x1 && $ox1 > $x0} {
                set fits 0
                break
            }
        }
        if {$fits} {
            continue
        }
        # Back to the start size, in the repair's Vt where the kit has it
        regexp {^(.*)_ASAP7_75t_[A-Z]+$} $was -> base
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
        set target [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
        if {$target eq "NULL" || [$target getWidth] != [[[ord::get_db] findMaster $was] getWidth]} {
            set target [[ord::get_db] findMaster $was]
        }
        replace_cell [get_cells $name] [get_lib_cells */[$target getName]]
        $inst setLocation $x $y
        set_dont_touch [get_cells $name]
        lappend ::eco_kept $name
        incr reverted
    }
    return $reverted
}

# Applies the round's repair (a script evaluated at global scope) and writes
# back a legal, routed database. Returns the changed instances.
proc eco_round_apply {repair fill_cells} {
    set block [ord::get_db_block]
    set before [eco_round_masters]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }

    remove_fillers
    global_route -start_incremental
    # The repair runs again after each put-back, so that other cells make up
    # for the ones that could not grow, up to four times.
    for {set pass 1} {$pass <= 4} {incr pass} {
        uplevel #0 $repair
        set reverted [eco_fit_in_place $before $places]
        puts "$::round repair pass $pass: $reverted resized cells put back to fit in place"
        if {$reverted == 0} {
            break
        }
    }
    if {$reverted} {
        fail_flow "resized cells still do not fit in place after four passes"
    }
    foreach name [lsort -unique $::eco_kept] {
        unset_dont_touch [get_cells $name]
    }

    # Legalize the new cells only: every start cell, resized or not, is held
    # where it stands
    set changed {}
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
            fail_flow "start cell $name moved during the round"
        }
    }

    # Route again the nets of the changed cells
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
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
    global_route -end_incremental
    set marker_report $::report_dir/$::round.route.drc.rpt
    file delete $marker_report
    detailed_route -output_drc $marker_report -verbose 1
    if {![file exists $marker_report]} {
        fail_flow "the router wrote no marker report"
    }
    set file [open $marker_report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$markers} {
        fail_flow "the router left $markers markers after the repair, see $marker_report"
    }
    filler_placement [concat $fill_cells $::eco_slvt_fill]
    global_connect
    check_placement -verbose

    # Changed instances: new ones, resized ones, and start cells that moved
    set file [open $::report_dir/$::round.changed.txt w]
    set moved 0
    foreach inst $changed {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name]} {
            set was [dict get $before $name]
            set how resized
            if {[dict get $places $name] ne [$inst getLocation]} {
                set how "resized and moved"
                incr moved
            }
        } else {
            set was -
            set how added
        }
        puts $file [format "%-18s %-28s %-28s %s" $how $was $master $name]
    }
    close $file
    puts "$::round: [llength $changed] instances changed, $moved of them moved"
    return $changed
}

# The round's figures, path tables and ten worst paths
proc eco_round_report {label} {
    set figures [eco_report $::round $label]
    eco_write_analysis $::round.$label
    return $figures
}

proc eco_round_save {stage netlist_cells} {
    save_stage $stage
    write_verilog -remove_cells [concat $netlist_cells $::eco_slvt_fill] $::db_dir/$stage.v
    # The round's parasitics, for flat timing of any pair of rounds
    write_spef $::db_dir/$stage.spef
}

# Vt swaps along the failing paths
# Every combinational cell on the worst path to each endpoint under the slack
# aim, at the slow corner of the functional mode, goes to its twin of the
# given Vt (L or SL), which has the same footprint, where it is slower now.
# Registers and clock tree cells are left alone. The paths are read again
# after each sweep, since a faster path can uncover the next one, up to
# max_sweeps times. Returns the count of cells swapped.
proc eco_swap_vt_on_paths {vt aim max_sweeps} {
    set order {R 0 L 1 SL 2}
    set rank [dict get $order $vt]
    set swapped 0
    for {set sweep 1} {$sweep <= $max_sweeps} {incr sweep} {
        set ends [find_timing_paths -path_delay max -scenes func_slow -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $aim -sort_by_slack]
        set cells [dict create]
        foreach path_end $ends {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                dict set cells [get_full_name [$pin instance]] 1
            }
        }
        set count 0
        foreach name [dict keys $cells] {
            set inst [[ord::get_db_block] findInst $name]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
                continue
            }
            set on_clock 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
            if {$on_clock} {
                continue
            }
            if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base now]} {
                continue
            }
            if {![dict exists $order $now] || [dict get $order $now] >= $rank} {
                continue
            }
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
                continue
            }
            replace_cell [get_cells $name] [get_lib_cells */[$twin getName]]
            incr count
        }
        set worst [worst_slack -max -scene func_slow]
        puts "$::round Vt sweep $sweep: [llength $ends] endpoints under $aim ps, $count cells to $vt, worst slack [format %.1f $worst] ps"
        incr swapped $count
        if {$count == 0 || $worst >= $aim} {
            break
        }
    }
    return $swapped
}

# Hold repair only where the round has taken an endpoint below the margin, at
# the fast corner of either mode: the repair would otherwise also pad
# endpoints that already meet hold.
proc eco_repair_hold_if_needed {margin} {
    set worst [expr {min([worst_slack -min -scene func_fast], [worst_slack -min -scene shift_fast])}]
    if {$worst >= $margin} {
        puts "$::round: worst hold slack [format %.1f $worst] ps, at or above $margin ps: no hold repair"
        return
    }
    puts "$::round: worst hold slack [format %.1f $worst] ps, under $margin ps: hold repair"
    repair_timing -hold -hold_margin $margin
}
