# Flat timing of a top with its four lanes, with the ten worst endpoints and the
# named path classes that the records compare between tops
#
# Runs the flat timing check of flow/top/flat_timing.tcl (one mode and corner a
# session), then writes $check_dir/flat_<mode>_<corner>.named.txt. Each class
# gives the worst path that it names, or "none" where the mode times no such
# path; a class whose endpoints or pins are not found stops the script.

source [file dirname [info script]]/flat_timing.tcl

# Top-level cells whose name starts with a prefix (the netlist keeps the RTL's
# register names with dots, so they are matched as text)
proc cells_named {prefix} {
    set found {}
    foreach cell [get_cells *] {
        if {[string first $prefix [get_full_name $cell]] == 0} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        fail_flow "no cell is named $prefix..."
    }
    return $found
}
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
    }
    return $pins
}
proc output_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
    return $pins
}

# Worst slack of the paths that the options name, and the path's ends
proc class_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 4 {*}$args]
    if {![llength $paths]} {
        return [list none - -]
    }
    # One path comes for each path group: the worst of them counts.
    set path [lindex $paths 0]
    foreach other $paths {
        if {[$other slack] < [$path slack]} {
            set path $other
        }
    }
    return [list [format %.1f [expr {[$path slack] * 1e12}]] \
        [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
}

set lane_en0 [data_pins [cells_named {u_regs.lane_en[0]}]]
set core_reset [output_pins [cells_named {u_reset.}]]
set in_tready [data_pins [cells_named {u_dist.in_tready}]]
# The STOP_ON_ERROR register and the distributor's copy of it carry their RTL
# names where synthesis made them; a metal change that put them into spare flops
# names those flops instead.
set stop_name u_regs.stop_on_error
if {[info exists ::env(FLOW_NAMED_STOP)]} {
    set stop_name $::env(FLOW_NAMED_STOP)
}
set stop_copy_name u_dist.stop_armed
if {[info exists ::env(FLOW_NAMED_STOP_COPY)]} {
    set stop_copy_name $::env(FLOW_NAMED_STOP_COPY)
}
set stop_flops [output_pins [cells_named $stop_name]]
set stop_armed [output_pins [cells_named $stop_copy_name]]
set classes [list \
    "core reset (u_reset) to u_regs.lane_en\[0\]" [list -from $core_reset -to $lane_en0] \
    "any path to u_regs.lane_en\[0\]" [list -to $lane_en0] \
    "in_tvalid to u_dist.in_tready" [list -from [get_ports in_tvalid] -to $in_tready] \
    "STOP_ON_ERROR flop, worst path from it" [list -from $stop_flops] \
    "distributor's STOP_ON_ERROR copy, worst path from it" [list -from $stop_armed] \
    "west lanes' output words (u_lane0, u_lane2)" [list -through [get_pins {u_lane0/ow_* u_lane2/ow_*}]] \
    "east lanes' output words (u_lane1, u_lane3)" [list -through [get_pins {u_lane1/ow_* u_lane3/ow_*}]] \
    "out_tready to the streamer" [list -from [get_ports out_tready]]]

set file [open $check_dir/$name.named.txt w]
puts $file "# Flat timing, $mode mode, $corner corner: named path classes (worst path of each)"
puts $file [format "%-52s %-6s %10s  %s" class check slack_ps "start -> end"]
foreach {label options} $classes {
    foreach {check delay} {setup max hold min} {
        lassign [class_slack $delay {*}$options] slack start end
        puts $file [format "%-52s %-6s %10s  %s -> %s" $label $check $slack $start $end]
    }
}
puts $file ""
puts $file "# Ten worst endpoints of each check, over every path group"
foreach {check delay} {setup max hold min} {
    # Several paths an endpoint are asked for, since the first one found need not
    # be its worst, and each endpoint keeps its worst.
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 40 -endpoint_path_count 4] {
        set end [get_full_name [[$path endpoint] pin]]
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
            dict set worst $end [list $slack [get_full_name [[$path startpoint] pin]] $end]
        }
    }
    set rows [dict values $worst]
    foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
        puts $file [format "%-6s %10.1f  %s -> %s" $check {*}$row]
    }
}
close $file
puts "Named paths: $check_dir/$name.named.txt"
