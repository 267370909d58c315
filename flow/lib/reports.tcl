# Stage reports

# Cell figures of the block: every placed standard cell but taps and fill.
proc cell_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set buffers 0
    set slvt 0
    set flops 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set name [$master getName]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match BUF* $name] || [string match HB* $name]} { incr buffers }
            if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
            if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict create cells $cells buffers $buffers flops $flops slvt $slvt macros $macros \
        cell_area $cell_area tap_area $tap_area macro_area $macro_area core_area $core_area \
        slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0}] \
        utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
}

proc report_stage {stage} {
    set figures [cell_figures]
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    dict set figures setup_wns_ps $wns
    dict set figures setup_tns_ps $tns
    set file [open $::report_dir/$stage.figures.txt w]
    dict for {name value} $figures {
        puts $file [format "%-16s %s" $name $value]
    }
    close $file
    puts "Figures at $stage:"
    dict for {name value} $figures {
        puts [format "  %-16s %s" $name $value]
    }
    report_checks -path_delay max -group_path_count 20 -format end > $::report_dir/$stage.endpoints.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
        > $::report_dir/$stage.paths.txt
    report_checks -path_delay min -group_path_count 5 > $::report_dir/$stage.hold_paths.txt
    return $figures
}
