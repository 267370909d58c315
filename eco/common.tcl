# Timing ECO: analysis and repair on a routed database

# Modes and corners
# Each mode is timed at the slow and the fast corner in one session. The
# functional constraints are read at the period that the environment gives
# (CLK_CORE_PERIOD), followed by the revision's own additions.
proc eco_read_modes {design extra_sdc} {
    foreach mode {func shift} {
        set_mode $mode
        read_checked_sdc constraints/$design.$mode.sdc
        if {$mode eq "func"} {
            foreach path $extra_sdc {
                read_checked_sdc $path
            }
        }
    }
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty $::scene_libs($corner)
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Setup at the slow corner, hold at the fast one, and the electrical limits
proc eco_figures {} {
    set figures [dict create]
    foreach mode {func shift} {
        dict set figures ${mode}_setup_ps [worst_slack -max -scene ${mode}_slow]
        dict set figures ${mode}_setup_tns_ps [total_negative_slack -max -scene ${mode}_slow]
        dict set figures ${mode}_hold_ps [worst_slack -min -scene ${mode}_fast]
        dict set figures ${mode}_hold_tns_ps [total_negative_slack -min -scene ${mode}_fast]
    }
    foreach limit {max_slew max_capacitance max_fanout} {
        dict set figures ${limit}_violations [llength [eco_violators -$limit]]
    }
    return $figures
}

# The report goes to a file, since report commands print rather than return.
proc eco_violators {limit} {
    set path $::report_dir/violators[string map {- _} $limit].txt
    report_check_types $limit -violators > $path
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return [lsearch -all -inline -regexp $lines {VIOLATED}]
}

proc eco_report {round label} {
    set figures [eco_figures]
    set file [open $::report_dir/$round.$label.figures.txt w]
    dict for {name value} $figures {
        puts $file [format "%-24s %s" $name $value]
        puts [format "  %-24s %s" $name $value]
    }
    close $file
    foreach mode {func shift} {
        report_checks -path_delay max -scene ${mode}_slow -group_path_count 5 -fields {slew cap fanout} \
            > $::report_dir/$round.$label.${mode}_slow.setup.txt
        report_checks -path_delay min -scene ${mode}_fast -group_path_count 5 -fields {slew cap fanout} \
            > $::report_dir/$round.$label.${mode}_fast.hold.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::report_dir/$round.$label.electrical.txt
    return $figures
}

# What the analysis asks of a round
proc eco_needs {figures} {
    set needs {}
    foreach mode {func shift} {
        if {[dict get $figures ${mode}_setup_ps] < 0} { lappend needs setup }
        if {[dict get $figures ${mode}_hold_ps] < 0} { lappend needs hold }
    }
    foreach limit {max_slew max_capacitance max_fanout} {
        if {[dict get $figures ${limit}_violations] > 0} { lappend needs electrical }
    }
    return [lsort -unique $needs]
}

# Repair of what the analysis shows
# Only sizing, Vt swaps and buffers are used. The cells that were there keep
# their places while the new and resized ones are legalized around them, and
# only the nets whose pins changed are routed again.
proc eco_repair {needs setup_margin hold_margin fill_cells} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental
    if {"electrical" in $needs} {
        repair_design
    }
    if {"setup" in $needs} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -skip_last_gasp
    }
    if {"hold" in $needs} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # Legalize the changed cells only
    set changed {}
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Reroute the nets of the changed cells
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
    set marker_report $::report_dir/eco_route.drc.rpt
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
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    return [llength $changed]
}
