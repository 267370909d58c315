# Functional ECO 2: STOP_ON_ERROR, metal-only, on the routed spare-cell top
#
# Only spare cells and their tie cells are used: no cell is added, removed,
# moved or resized, and fill stays. Each used spare input leaves its island's
# tie net for a new or existing net, and only the touched nets are routed
# again. Each gate names its island, so that it stands beside its inputs.
#
#   register block, islands 016 and 017:
#     ctrl_access = request_open & word_base & ~word[1] & ~word[2]
#     ctrl_write  = ctrl_access & request_write
#     stop D      = ~core_reset & (ctrl_write ? data[1] : stop)
#     armed D     = stop
#     clear       = armed & counted & ~core_reset
#     engine_en D = frozen D & ~clear
#     rdata[1] D  = ECO 1 read data | (ctrl_access & ~core_reset & stop)
#   distributor, islands 018, 009 and 010:
#     last       = state == PAD | state == PAGE & header_error
#     stop_push  = armed copy & beat_valid & beat_last & (header_error | long | short)
#     start gate = ~(engine_en & ~(stop & last) & ~stop_push)

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/top/setup.tcl
source [file dirname [info script]]/rounds.tcl

set round stop_on_error
set hold_margin [expr {$::env(ECO2_HOLD_MARGIN) + 0.0}]

eco_round_read $::env(ECO_START)
set block [ord::get_db_block]
puts "Before the STOP_ON_ERROR change at $::env(CLK_CORE_PERIOD) ps:"
eco_round_report before

proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail_flow "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail_flow "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail_flow "no net $name"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {point} {
    return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
}

# The first unused spare of a kind in an island
set used {}
set touched {}
set released 0
proc take_spare {kind island} {
    set block [ord::get_db_block]
    foreach suffix {"" _0 _1} {
        set inst [$block findInst spare_${island}_${kind}$suffix]
        if {$inst ne "NULL" && [lsearch -exact $::used [$inst getName]] < 0} {
            lappend ::used [$inst getName]
            $inst setDoNotTouch 0
            return $inst
        }
    }
    fail_flow "island $island has no unused $kind spare"
}

proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_*_tie [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[is_tie_net $old]} {
            incr ::released
        }
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco2_$name]
    if {$net eq "NULL"} {
        fail_flow "net eco2_$name exists already"
    }
    return $net
}

# A gate from spares: kind, island, input pins and nets, output net
# Inputs left out stay on the island's tie net.
proc gate {kind island inputs output} {
    set inst [take_spare $kind $island]
    foreach {pin net} $inputs {
        hook $inst $pin $net
    }
    set out [expr {$kind eq "dff" ? "QN" : "Y"}]
    hook $inst $out $output
    return $inst
}

proc flop_qn {name} {
    return [pin_net [start_inst $name] QN]
}

# Spare buffers in turn for hold, from the islands given
# The write strobe and data come from the register clock, whose tree is about
# 100 ps earlier than the core clock's in shift mode.
proc hold_chain {net name islands} {
    foreach island $islands {
        set delayed [new_net ${name}_hold_$island]
        gate buf $island [list A $net] $delayed
        set net $delayed
    }
    return $net
}

# Scan: used spare flops go into the chain ahead of a start flop, in order,
# and take its scan enable
proc stitch {flops ahead_of} {
    set target [start_inst $ahead_of]
    set previous [pin_net $target SI]
    foreach flop $flops {
        hook $flop SE [pin_net $target SE]
        hook $flop SI $previous
        set previous [pin_net $flop QN]
    }
    hook $target SI $previous
    puts "Scan: [join [lmap flop $flops {$flop getName}] {, }] ahead of $ahead_of"
}

# Register block
set registers_part {
    set engine_flop [start_inst {u_regs.engine_en$_SDFFE_PP1P_}]
    set rdata_flop [start_inst {u_regs.core_rdata[1]$_DFFE_PP_}]
    set reset_n [named_net eco1_reset_tap_net]
    set reset [named_net eco1_reset_0_net]

    # CTRL access and write
    set word_open [new_net word_open]
    gate and2 017 [list A [named_net eco1_request_open_net] B [named_net eco1_word_base_net]] $word_open
    set word_low [new_net word_low]
    gate nor2 017 [list A [named_net eco1_word_1_net] B [named_net eco1_word_2_net]] $word_low
    set ctrl_access [new_net ctrl_access]
    gate and2 017 [list A $word_open B $word_low] $ctrl_access
    set ctrl_write_near [new_net ctrl_write_near]
    gate and2 016 [list A $ctrl_access B [named_net eco1_request_write_net]] $ctrl_write_near
    set ctrl_write [hold_chain $ctrl_write_near ctrl_write $::env(ECO2_WRITE_HOLD)]
    set ctrl_write_n [new_net ctrl_write_n]
    gate inv 016 [list A $ctrl_write] $ctrl_write_n

    # STOP_ON_ERROR and its armed copy
    set data [hold_chain [named_net eco1_data_1_net] data_1 $::env(ECO2_DATA_HOLD)]
    set stop [new_net stop]
    set stop_n [new_net stop_n]
    set hold_n [new_net stop_hold_n]
    set stop_d [new_net stop_d]
    gate aoi22 017 [list A1 $ctrl_write A2 $data B1 $ctrl_write_n B2 $stop] $hold_n
    gate nor2 017 [list A $hold_n B $reset] $stop_d
    set stop_flop [gate dff 017 [list D $stop_d] $stop_n]
    gate inv 017 [list A $stop_n] $stop
    set armed_n [new_net armed_n]
    set armed_flop [gate dff 016 [list D $stop] $armed_n]

    # ENGINE_EN cleared by a flagged push while armed
    set counted_n [new_net counted_n]
    gate nand2 016 [list A [named_net eco1_counted_net] B $reset_n] $counted_n
    set clear [new_net clear]
    gate nor2 016 [list A $armed_n B $counted_n] $clear
    set clear_n [new_net clear_n]
    gate inv 016 [list A $clear] $clear_n
    set engine_next [new_net engine_next]
    gate and2 016 [list A [pin_net $engine_flop D] B $clear_n] $engine_next
    hook $engine_flop D $engine_next

    # Read of CTRL bit 1
    set read_n [new_net ctrl_read_n]
    gate nand2 017 [list A $ctrl_access B $reset_n] $read_n
    set read1 [new_net read_stop]
    gate nor2 016 [list A $read_n B $stop_n] $read1
    set rdata_next [new_net rdata_1_next]
    gate or2 017 [list A [named_net eco1_read_data_1_net] B $read1] $rdata_next
    hook $rdata_flop D $rdata_next
    puts "STOP_ON_ERROR register block part: [llength $::used] spare cells"
}

# Distributor
# The inverted stop bit goes west along the band through the spare buffers
# of the islands in ECO2_STOP_ROUTE, to the start gate's island.
set distributor_part {
    set stop_far_n $stop_n
    foreach island $::env(ECO2_STOP_ROUTE) {
        set next [new_net stop_n_$island]
        gate buf $island [list A $stop_far_n] $next
        set stop_far_n $next
    }
    set state0_n [flop_qn {u_dist.state[0]$_SDFFE_PP0P_}]
    set state1_n [flop_qn {u_dist.state[1]$_SDFFE_PP0P_}]
    set header_error_n [flop_qn {u_dist.header_error$_SDFFE_PP0P_}]

    # Last cycle of a page: PAD, or PAGE with a header error
    # Formed beside the state flops; the header error flag comes from the east
    # through a buffer, and the result goes back east through another.
    set header_error_far_n [new_net header_error_far_n]
    gate buf 010 [list A $header_error_n] $header_error_far_n
    set state1 [new_net state1]
    gate inv 018 [list A $state1_n] $state1
    set page_error [new_net page_error]
    gate nor2 018 [list A $state0_n B $header_error_far_n] $page_error
    set last_near_n [new_net last_near_n]
    gate aoi22 018 [list A1 $state1 A2 $state0_n B1 $state1_n B2 $page_error] $last_near_n
    set last_n [new_net last_n]
    gate buf 009 [list A $last_near_n] $last_n

    # Push cycle: the armed copy and a flagged push
    set stop_far [new_net stop_far]
    gate inv 010 [list A $stop_far_n] $stop_far
    set armed_far_n [new_net armed_far_n]
    set armed_far_flop [gate dff 010 [list D $stop_far] $armed_far_n]
    set beat_out [new_net beat_out]
    gate nor2 010 [list A [flop_qn {u_dist.beat_valid$_SDFF_PP0_}] B [flop_qn {u_dist.beat_last$_SDFF_PP0_}]] $beat_out
    set flags_two_n [new_net flags_two_n]
    gate and2 010 [list A $header_error_n B [flop_qn {u_dist.long_page$_SDFFE_PP0P_}]] $flags_two_n
    set flags_n [new_net flags_n]
    gate and2 010 [list A $flags_two_n B [flop_qn {u_dist.short_page$_SDFFE_PP0P_}]] $flags_n
    set armed_flagged [new_net armed_flagged]
    gate nor2 010 [list A $flags_n B $armed_far_n] $armed_flagged

    # Engine enable at the distributor
    # The flop gives ENGINE_EN inverted (QN), and the buffered net reaches a
    # single gate in the distributor, the start condition. That pin moves to
    # ~(engine_en & ~stop_last & ~stop_push), the inverted enable that the
    # stop leaves, in two gates: AOI22 with both B pins on the enable, and
    # OAI22 with B2 left on the tie.
    set dist_at [center [start_inst {u_dist.beat_last$_SDFF_PP0_}]]
    set engine_n_far ""
    set start_pin ""
    set queue [list [pin_net $engine_flop QN]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
                continue
            }
            lassign [center $inst] x y
            if {abs($x - [lindex $dist_at 0]) + abs($y - [lindex $dist_at 1]) < 100000} {
                if {$start_pin ne ""} {
                    fail_flow "more than one distributor load of ENGINE_EN: [[$start_pin getInst] getName] and [$inst getName]"
                }
                set start_pin $iterm
                set engine_n_far $net
            }
        }
    }
    if {$start_pin eq ""} {
        fail_flow "no distributor load of ENGINE_EN"
    }
    puts "Distributor start gate: [[$start_pin getInst] getName]/[[$start_pin getMTerm] getName] at\
        [um [center [$start_pin getInst]]] on [$engine_n_far getName]"
    set engine_on [new_net engine_on]
    gate aoi22 010 [list A1 $beat_out A2 $armed_flagged B1 $engine_n_far B2 $engine_n_far] $engine_on
    set start_n [new_net start_n]
    gate oai22 010 [list A1 $stop_far_n A2 $last_n B1 $engine_on] $start_n
    hook [$start_pin getInst] [[$start_pin getMTerm] getName] $start_n
    puts "STOP_ON_ERROR distributor part: [llength $::used] spare cells in all"
}

set scan_part {
    stitch [list $stop_flop $armed_flop] {u_regs.error_bits[1]$_SDFF_PP0_}
    stitch [list $armed_far_flop] {u_dist.beat_last$_SDFF_PP0_}
}

# Route only what changed: the touched nets, with fill and cells as they are
set masters_before [eco_round_masters]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
uplevel #0 $registers_part
uplevel #0 $distributor_part
uplevel #0 $scan_part
set routed {}
foreach net [lsort -unique $touched] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend routed [$net getName]
}
global_route -end_incremental
set marker_report $report_dir/$round.route.drc.rpt
file delete $marker_report
detailed_route -output_drc $marker_report -verbose 1
if {![file exists $marker_report]} {
    fail_flow "the router wrote no marker report"
}
set file [open $marker_report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$markers} {
    fail_flow "the router left $markers markers, see $marker_report"
}

# Nothing placed may have changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        fail_flow "cell $name was added"
    }
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        fail_flow "cell $name was resized"
    }
    if {[dict get $places_before $name] ne [$inst getLocation]} {
        fail_flow "cell $name moved"
    }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
    fail_flow "cells were removed"
}

# Spares used, with the place of each, and nets routed again
set file [open $report_dir/$round.spares.txt w]
foreach name [lsort $used] {
    set inst [$block findInst $name]
    puts $file [format "%-16s %-9s %-24s %s" used [um [center $inst]] [[$inst getMaster] getName] $name]
}
close $file
set file [open $report_dir/$round.routed.txt w]
foreach name [lsort $routed] {
    puts $file $name
}
close $file
puts "STOP_ON_ERROR change: [llength $used] spare cells used, $released tie inputs released,\
    [llength $routed] nets routed again, no cell added, removed, moved or resized"

eco_round_extract
puts "After the STOP_ON_ERROR change:"
set needs [eco_needs [eco_round_report after]]
foreach {check scene delay} {setup func_slow max hold func_fast min shift_setup shift_slow max shift_hold shift_fast min} {
    report_checks -path_delay $delay -scene $scene -through [get_pins -of_objects [get_nets eco2_*]] \
        -group_path_count 8 -fields {slew cap fanout} > $report_dir/$round.new_logic.$check.txt
}
report_checks -path_delay max -scene func_slow -from [get_ports in_tvalid] -to [get_pins {u_dist.in_tready$_SDFFE_PP0P_/D}] \
    > $report_dir/$round.in_tready.txt
report_checks -path_delay max -scene func_slow -to [get_pins {u_regs.lane_en[0]$_SDFFE_PP1P_/D}] \
    > $report_dir/$round.lane_en.txt

report_checks -path_delay max -scene func_slow -from [get_pins {spare_*_dff/CLK}] -to [get_pins {u_dist.in_tready$_SDFFE_PP0P_/D}] \
    > $report_dir/$round.stop_in_tready.txt

# Hold of the new logic, with the margin that sign-off's own extraction may take
foreach check {hold shift_hold} {
    set file [open $report_dir/$round.new_logic.$check.txt]
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} [read $file]]
    close $file
    if {![llength $slacks]} {
        fail_flow "no path through the new logic in $report_dir/$round.new_logic.$check.txt"
    }
    set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
    puts "Worst $check slack through the new logic: [format %.1f $worst] ps"
    if {$worst < $hold_margin} {
        lappend needs "$check through the new logic: [format %.1f $worst] ps"
    }
}
eco_round_save $round $physical_cells
if {[llength $needs]} {
    puts "The STOP_ON_ERROR change leaves misses: $needs"
}
