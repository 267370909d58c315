# Checks that stop the flow

# A constraint that matches nothing is an error here, not a warning. The object
# queries are wrapped while the file is read, and each pattern of a query that
# finds nothing is counted, also where other patterns of the same query match.
set flow_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_checked_sdc {path} {
    set ::flow_unmatched {}
    foreach query $::flow_queries {
        rename ::$query ::flow_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_plain_QUERY {*}$args]
            if {[lsearch -regexp $args {^-(quiet|of_objects|filter)$}] < 0} {
                foreach patterns [lsearch -all -inline -not -regexp $args {^-}] {
                    foreach pattern $patterns {
                        if {![llength [::flow_plain_QUERY -quiet $pattern]]} {
                            lappend ::flow_unmatched "QUERY $pattern"
                        }
                    }
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach query $::flow_queries {
        rename ::$query {}
        rename ::flow_plain_$query ::$query
    }
    if {$failed} {
        error "reading $path failed: $message"
    }
    if {[llength $::flow_unmatched]} {
        foreach query $::flow_unmatched {
            puts "FLOW-ERROR: constraint matches nothing: $query"
        }
        fail_flow "[llength $::flow_unmatched] constraints of $path match nothing"
    }
}

proc fail_flow {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# Every timing endpoint has a check, and every input and output has a delay.
proc check_constrained {stage} {
    set path $::report_dir/$stage.check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -multiple_clock -loops -generated_clocks > $path
    set lines {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} { lappend lines $line }
    }
    close $file
    if {[llength $lines]} {
        puts [join [lrange $lines 0 30] \n]
        fail_flow "check_setup reports [llength $lines] lines at $stage, see $path"
    }
}

# Macros lie inside the core, on the placement grid, fixed, and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set boxes {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "FLOW-ERROR: macro $name is [$inst getPlacementStatus], not fixed"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "FLOW-ERROR: macro $name at $corners leaves the core"
            incr errors
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            puts "FLOW-ERROR: macro $name at $corners is off the placement grid"
            incr errors
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "FLOW-ERROR: macros $name and $other overlap"
                incr errors
            }
        }
        lappend boxes $name $corners
    }
    if {$errors} {
        fail_flow "$errors macro placement errors"
    }
}

# Every supply pin of every instance is on a supply net.
proc check_supplies {} {
    set errors 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                if {$errors < 20} {
                    puts "FLOW-ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr errors
            }
        }
    }
    if {$errors} {
        fail_flow "$errors supply pins are not connected"
    }
}
