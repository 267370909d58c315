# Stage figures by scene and clock arrivals

proc scene_figures {} {
    set figures {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            dict set figures ${scene}_setup_wns_ps [worst_slack -max -scene $scene]
            dict set figures ${scene}_setup_tns_ps [total_negative_slack -max -scene $scene]
            dict set figures ${scene}_hold_wns_ps [worst_slack -min -scene $scene]
            dict set figures ${scene}_hold_tns_ps [total_negative_slack -min -scene $scene]
        }
    }
    return $figures
}

# Clock arrival at the register pins, the memory clock pins and the lane pins,
# late and early, in the functional mode at the slow corner
proc clock_arrivals {clock} {
    set arrivals {}
    set block [ord::get_db_block]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[string match ICG* $master]} {
            continue
        }
        if {[string match fakeram* $master]} {
            set group memories
        } elseif {$master eq "ibwt_lane"} {
            set group lanes
        } else {
            set group registers
        }
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
            continue
        }
        dict lappend arrivals $group $late
    }
    return $arrivals
}

proc report_clock_arrivals {stage} {
    set file [open $::report_dir/$stage.clock.txt w]
    foreach clock {clk_core clk_reg} {
        dict for {group values} [clock_arrivals $clock] {
            set values [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set line [format "%-8s %-9s %5d pins  arrival min %7.1f  mean %7.1f  max %7.1f ps" \
                $clock $group [llength $values] [lindex $values 0] $mean [lindex $values end]]
            puts $file $line
            puts $line
        }
    }
    close $file
}

proc report_top_stage {stage} {
    set figures [dict merge [report_stage $stage] [scene_figures]]
    set file [open $::report_dir/$stage.scenes.txt w]
    dict for {name value} [scene_figures] {
        puts $file [format "%-26s %.1f" $name $value]
        puts [format "  %-26s %.1f" $name $value]
    }
    close $file
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        report_checks -path_delay max -scene $scene -group_path_count 3 > $::report_dir/$stage.$scene.setup.txt
        report_checks -path_delay min -scene $scene -group_path_count 3 > $::report_dir/$stage.$scene.hold.txt
    }
    return $figures
}

# Constraint check on the built tree
# Port delays then count from a register's clock pin, and the timer lists an
# input that drives nothing (the ignored bits of reg_addr and reg_wdata) as an
# unconstrained endpoint. Such ports are dropped from the list, every other line
# fails the flow as before the tree.
proc check_constrained_tree {stage} {
    set path $::report_dir/$stage.check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -multiple_clock -loops -generated_clocks > $path
    set block [ord::get_db_block]
    set lines {}
    set unloaded 0
    set file [open $path]
    foreach line [split [read $file] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            incr unloaded
            continue
        }
        lappend lines $line
    }
    close $file
    puts "Inputs that drive nothing: $unloaded"
    if {[llength $lines]} {
        puts [join [lrange $lines 0 30] \n]
        fail_flow "check_setup reports [llength $lines] lines at $stage, see $path"
    }
}

# Markers in a router report, one "violation type" line each
proc count_markers {path} {
    if {![file exists $path]} {
        fail_flow "router report $path is missing"
    }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
