# Timing at the slow and fast corners

# Setup is repaired at the slow corner and hold at both, in one session.
proc read_kit_corners {} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

# Slew at the clock pins of registers and macros
proc clock_pin_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc report_corners {stage} {
    set figures [cell_figures]
    foreach corner {slow fast} {
        dict set figures ${corner}_setup_wns_ps [worst_slack -max -corner $corner]
        dict set figures ${corner}_setup_tns_ps [total_negative_slack -max -corner $corner]
        dict set figures ${corner}_hold_wns_ps [worst_slack -min -corner $corner]
        dict set figures ${corner}_hold_tns_ps [total_negative_slack -min -corner $corner]
    }
    dict set figures clock_pin_slew_ps [clock_pin_slew]
    set file [open $::report_dir/$stage.figures.txt w]
    dict for {name value} $figures {
        puts $file [format "%-22s %s" $name $value]
    }
    close $file
    puts "Figures at $stage:"
    dict for {name value} $figures {
        puts [format "  %-22s %s" $name $value]
    }
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} \
            > $::report_dir/$stage.$corner.setup_paths.txt
        report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} \
            > $::report_dir/$stage.$corner.hold_paths.txt
        report_clock_skew -corner $corner > $::report_dir/$stage.$corner.skew.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/$stage.electrical.txt
    return $figures
}
