# Timing ECO: failing paths by class, and the structure of the worst ones
#
# Classes of a path, from its start and end points:
#   port       from an input port or to an output port (the port budgets)
#   crossing   between a lane and the top's own cells (flat timing only)
#   lane       from and to pins of a lane abstract (the top's own view of a lane)
#   macro_rd   from the clock pin of a memory macro
#   macro_wr   to an input pin of a memory macro
#   reg_reg    between registers of the level itself

proc path_pin_owner {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set ref [get_property [$pin instance] ref_name]
    if {[string match fake* $ref]} {
        return macro
    }
    if {$ref eq "ibwt_lane"} {
        return lane
    }
    return cell
}

# The lane copy a pin lies in, in flat timing, or "" for the top's own cells
proc path_pin_lane {pin} {
    if {[regexp {^(u_lane[^/]*)/} [get_full_name $pin] -> lane]} {
        return $lane
    }
    return ""
}

proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [path_pin_owner $start]
    set to [path_pin_owner $end]
    if {$from eq "port" || $to eq "port"} {
        return port
    }
    if {$::path_flat && [path_pin_lane $start] ne [path_pin_lane $end]} {
        return crossing
    }
    if {$from eq "lane" || $to eq "lane"} {
        return lane
    }
    if {$from eq "macro"} {
        return macro_rd
    }
    if {$to eq "macro"} {
        return macro_wr
    }
    return reg_reg
}

set ::path_flat 0
set ::path_classes {reg_reg macro_rd macro_wr port lane crossing}

# WNS, TNS and failing endpoints of each class, one worst path per endpoint.
# scene_option is {-scenes NAME} or {} in a session of one scene.
proc path_class_table {check scene_option} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set table [dict create]
    foreach class $::path_classes {
        dict set table $class [list 0 0.0 0.0 0]
    }
    set ends [find_timing_paths -path_delay $delay {*}$scene_option -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set class [path_class $path_end]
        lassign [dict get $table $class] count wns tns failing
        incr count
        if {$count == 1 || $slack < $wns} {
            set wns $slack
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
        dict set table $class [list $count $wns $tns $failing]
    }
    return $table
}

proc write_path_class_table {file title check scene_option} {
    set table [path_class_table $check $scene_option]
    puts $file "$title"
    puts $file [format "  %-10s %9s %10s %12s %9s" class endpoints "WNS (ps)" "TNS (ps)" failing]
    dict for {class row} $table {
        lassign $row count wns tns failing
        if {$count == 0} {
            puts $file [format "  %-10s %9d %10s %12s %9d" $class 0 - - 0]
        } else {
            puts $file [format "  %-10s %9d %10.1f %12.1f %9d" $class $count $wns $tns $failing]
        }
    }
    return $table
}

proc path_vt {ref} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} {
        return [dict get {SL S L L R R} $vt]
    }
    return "-"
}

proc path_location {pin} {
    set block [ord::get_db_block]
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One line per stage of a path: the cell, its Vt, the fanout and routed length
# of the net it drives, and the delay of the stage.
proc write_path_structure {file path_end index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    lassign [path_location $start] x0 y0
    lassign [path_location $end] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    puts $file [format "%2d. slack %.1f ps, class %s, start to end %.1f um" $index $slack \
        [path_class $path_end] $distance]
    puts $file "    from [get_full_name $start]"
    puts $file "    to   [get_full_name $end]"
    set stages 0
    set wire_total 0.0
    set vts [dict create S 0 L 0 R 0 - 0]
    set last_arrival ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            set last_arrival $arrival
            continue
        }
        set inst [$pin instance]
        set ref [get_property $inst ref_name]
        set vt [path_vt $ref]
        dict incr vts $vt
        incr stages
        set net [get_nets -quiet -of_objects $pin]
        set fanout 0
        set length 0.0
        if {[llength $net]} {
            set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr fanout [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            set db_net [$block findNet [get_full_name $net]]
            if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
                set length [expr {[[$db_net getWire] getLength] / double($dbu)}]
            }
        }
        set wire_total [expr {$wire_total + $length}]
        set delay [expr {$last_arrival eq "" ? 0.0 : $arrival - $last_arrival}]
        set last_arrival $arrival
        puts $file [format "    %-34s %-2s fanout %3d  wire %7.1f um  +%6.1f ps  %s" $ref $vt $fanout \
            $length $delay [get_full_name $inst]]
    }
    puts $file [format "    %d stages, Vt S/L/R %d/%d/%d, routed wire %.1f um" $stages \
        [dict get $vts S] [dict get $vts L] [dict get $vts R] $wire_total]
}

proc write_worst_paths {path check scene_option count} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set file [open $path w]
    # Each path group gives its own worst paths: the worst of them all are kept
    set ends [find_timing_paths -path_delay $delay {*}$scene_option -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    set ranked {}
    foreach path_end $ends {
        lappend ranked [list [get_property $path_end slack] $path_end]
    }
    set index 0
    foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        set path_end [lindex $item 1]
        incr index
        write_path_structure $file $path_end $index
    }
    close $file
}

# The tables of every scene and the ten worst paths of the functional mode
proc eco_write_analysis {label} {
    set file [open $::report_dir/$label.classes.txt w]
    puts $file "Paths by class at $::env(CLK_CORE_PERIOD) ps, one worst path per endpoint"
    foreach mode {func shift} {
        foreach corner {slow fast} {
            foreach check {setup hold} {
                write_path_class_table $file "$mode mode, $corner corner, $check" $check \
                    [list -scenes ${mode}_$corner]
            }
        }
    }
    close $file
    write_worst_paths $::report_dir/$label.worst.func_slow.setup.txt setup {-scenes func_slow} 10
    write_worst_paths $::report_dir/$label.worst.func_fast.hold.txt hold {-scenes func_fast} 10
    puts "Path classes: $::report_dir/$label.classes.txt"
}
