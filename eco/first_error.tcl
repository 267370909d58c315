# Functional ECO 1: the FIRST_ERROR register on a routed top
#
# The register is built from the patched RTL's logic by hand, in cells placed
# beside the register block at the south edge of the east leg. The new logic
# reads the register block's own flops, the enable of the ERROR_PAGES counter's
# clock gate, one net of the core reset tree and one scan enable net:
#
#   counted  = flagged push | core_reset              (ERROR_PAGES gate enable)
#   held     = |(error_bits & ~clear), clear = write access to ERROR & data[2:0]
#   capture  = counted & ~held
#   D[i]     = ~core_reset & (capture ? pages_in[i] : first_error[i])
#
# The flagged push itself comes from the distributor's flops at the west edge,
# whose long nets are already at the slew limit, so we take it where the
# register block already has it, at the gate enable. While core_reset is high
# D is 0 whatever capture is.
#   read     = access & word 6, ORed with first_error[i] into the D pin of
#              core_rdata[i], whose frozen read mux gives 0 for word 6
#
# Every start cell keeps its place and master. The 32 core_rdata flops get a
# new net on D (the old one now feeds the OR), and one flop of scan chain 0 a
# new net on SI (the new flops are stitched in ahead of it). Repair may only
# size the new cells and buffer the new nets.

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/top/setup.tcl
source [file dirname [info script]]/rounds.tcl

set round first_error
set width 32
set flop_master SDFHx1_ASAP7_75t_R
set flop_suffix {$_SDFFE_PP0P_}
set leaf_quota 8
set leaf_min_flops 4
set leaf_limit $clock_sink_cluster
set scan_link_flop {u_regs.lane_en\[3\]$_SDFFE_PP1P_}

eco_round_read $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
# Paths from the synchronized core reset, which the change taps: at 1 GHz they
# were the top's worst before its timing rounds
proc reset_paths {label} {
    report_checks -path_delay max -scene func_slow -from [get_cells {u_reset.core_reset$_DFF_P_}] \
        -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} > $::report_dir/$::round.$label.reset.txt
}

puts "Before the FIRST_ERROR change at $::env(CLK_CORE_PERIOD) ps:"
eco_round_report before
reset_paths before

# Start database lookups
proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail_flow "start database has no instance $name"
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

proc flop_out {name} {
    return [pin_net [start_inst $name] QN]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells and nets
set added_cells {}
# A net takes its driver's name with a suffix, since the netlist may not use
# one name for a cell and a net.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    if {$net eq "NULL"} {
        fail_flow "net $name exists already"
    }
    return $net
}

proc new_cell {name master at connections} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        fail_flow "no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} {
        fail_flow "instance $name exists already"
    }
    $inst setLocation {*}$at
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail_flow "$master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::added_cells $name
    return $inst
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Nets of the core reset tree
# The synchronized core reset reaches the register block through a buffer
# tree. We follow it from the reset flop through buffers and inverters, and tap
# the tree net whose driver is nearest the register block with one isolating
# buffer, so that the tree gains a single load. The buffer and an inverter
# after it give both polarities to the new logic.
proc reset_tree_nets {flop} {
    set nets [dict create]
    set queue [list [list [pin_net [start_inst $flop] QN] 1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] [list $net $inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master kind]} {
                continue
            }
            set out [$inst findITerm Y]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                continue
            }
            set flips [expr {$kind eq "INV" ? !$inverted : $inverted}]
            lappend queue [list [$out getNet] $flips]
        }
    }
    return $nets
}

# Clock leaves of the register block
# The new flops join the existing leaves of clk_core that clock at least
# leaf_min_flops of the register block's flops, found here with their start
# sinks, so that their slew and the sinks' arrival can be compared before and
# after. The leaf that feeds the counters' clock gates runs about 60 ps early
# at the slow corner, and flops on it would start hold paths into the others,
# so that count leaves it out.
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk_core [$net getName]]} {
        continue
    }
    set sinks 0
    set ours 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr sinks
        set name [[$iterm getInst] getName]
        set master [[$iterm getInst] getMaster]
        if {[string match u_regs.* $name] && ![string match u_regs.lane_en_pin* $name]
                && [$master isSequential] && ![string match ICG* [$master getName]]} {
            incr ours
        }
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {$ours >= $leaf_min_flops} {
        dict set leaves [$net getName] [list $net $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] 0]
    }
}

# Slew at the leaf's start sinks and their arrival, late at the slow corner and
# early at the fast one
proc leaf_figures {leaves label} {
    set file [open $::report_dir/$::round.clock_$label.txt w]
    puts $file [format "%-26s %6s %6s %9s %9s %9s %9s %9s %9s" leaf sinks new \
        slow_slew fast_slew slow_late slow_early fast_early fast_late]
    dict for {name entry} $leaves {
        set net [lindex $entry 0]
        set sinks 0
        set new 0
        set slews_max {}
        set slews_min {}
        set late {}
        set early {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[lsearch -exact $::added_cells [$inst getName]] >= 0} {
                incr new
                continue
            }
            incr sinks
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            lappend slews_max [get_property $pin slew_max]
            lappend slews_min [get_property $pin slew_min]
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        puts $file [format "%-26s %6d %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $sinks $new \
            [tcl::mathfunc::max {*}$slews_max] [tcl::mathfunc::min {*}$slews_min] \
            [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    close $file
}
leaf_figures $leaves before

# The change, run inside the round after the fillers are out
set change {
    # Register outputs that the logic reads
    # SDFHx1 has only QN, so each of these nets carries the register's complement.
    set request_sync_n [flop_out {u_regs.u_req_sync.second_stage$_DFF_P_}]
    set core_ack_n [flop_out {u_regs.core_ack$_SDFFE_PP0P_}]
    set request_write_n [flop_out {u_reg_if.request_write$_DFFE_PP_}]
    for {set bit 0} {$bit < 6} {incr bit} {
        set word_n($bit) [flop_out "u_reg_if.request_word\\\[$bit\\\]\$_DFFE_PP_"]
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        set data_n($bit) [flop_out "u_reg_if.request_data\\\[$bit\\\]\$_DFFE_PP_"]
        set error_n($bit) [flop_out "u_regs.error_bits\\\[$bit\\\]\$_SDFF_PP0_"]
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        set pages_in_flop($bit) [start_inst "u_regs.u_pages_in.value\\\[$bit\\\]\$_SDFFE_PP0P_"]
        set pages_in_n($bit) [pin_net $pages_in_flop($bit) QN]
        set rdata_flop($bit) [start_inst "u_regs.core_rdata\\\[$bit\\\]\$_DFFE_PP_"]
    }
    set control_at [center [start_inst {u_regs.error_bits[0]$_SDFF_PP0_}]]

    # Core reset tap

    set reset_tap ""
    set reset_distance -1
    dict for {name entry} [reset_tree_nets {u_reset.core_reset$_DFF_P_}] {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [center [$iterm getInst]] x y
                set distance [expr {abs($x - [lindex $control_at 0]) + abs($y - [lindex $control_at 1])}]
                if {$reset_distance < 0 || $distance < $reset_distance} {
                    set reset_distance $distance
                    set reset_tap [list $net $inverted]
                }
            }
        }
    }
    if {$reset_tap eq ""} {
        fail_flow "no net of the core reset tree found"
    }
    lassign $reset_tap reset_net reset_inverted
    puts "Core reset tap: [$reset_net getName], [expr {$reset_inverted ? "inverted" : "true"}] polarity,\
        driver [format %.1f [expr {$reset_distance / 1000.0}]] um from the register block"
    set reset_copy [new_net eco1_reset_tap]
    new_cell eco1_reset_tap BUFx2_ASAP7_75t_R $control_at [list A $reset_net Y $reset_copy]

    # Access decode
    # The frozen access is request_sync & ~core_ack & ~core_reset. The clear of
    # ERROR can leave the core reset out, since a core reset clears the new
    # register whatever it captures, and the reset comes last into the read
    # select, since its tree arrives late.
    foreach {name source} [list request_sync $request_sync_n request_write $request_write_n \
            word_1 $word_n(1) word_2 $word_n(2) data_0 $data_n(0) data_1 $data_n(1) data_2 $data_n(2)] {
        set true($name) [new_net eco1_$name]
        new_cell eco1_${name}_inv INVx1_ASAP7_75t_R $control_at [list A $source Y $true($name)]
    }
    set request_open [new_net eco1_request_open]
    new_cell eco1_request_open AND2x2_ASAP7_75t_R $control_at [list A $true(request_sync) B $core_ack_n Y $request_open]
    set word_base [new_net eco1_word_base]
    new_cell eco1_word_base AND4x1_ASAP7_75t_R $control_at \
        [list A $word_n(0) B $word_n(3) C $word_n(4) D $word_n(5) Y $word_base]
    set read_open [new_net eco1_read_open]
    new_cell eco1_read_open AND4x1_ASAP7_75t_R $control_at \
        [list A $request_open B $word_base C $true(word_1) D $true(word_2) Y $read_open]
    set error_write [new_net eco1_error_write]
    new_cell eco1_error_write AND5x1_ASAP7_75t_R $control_at \
        [list A $request_open B $word_base C $true(word_1) D $word_n(2) E $true(request_write) Y $error_write]

    # Capture condition
    # held[i] = error_bits[i] & ~(error_write & data[i])
    set held_nets {}
    for {set bit 0} {$bit < 3} {incr bit} {
        set held [new_net eco1_error_held_$bit]
        new_cell eco1_error_held_$bit AOI21x1_ASAP7_75t_R $control_at \
            [list A1 $error_write A2 $true(data_$bit) B $error_n($bit) Y $held]
        lappend held_nets $held
    }
    set clear_after [new_net eco1_error_clear_after]
    new_cell eco1_error_clear_after NOR3x1_ASAP7_75t_R $control_at \
        [list A [lindex $held_nets 0] B [lindex $held_nets 1] C [lindex $held_nets 2] Y $clear_after]
    set counter_gate [start_inst u_regs.u_error_pages.u_gate.u_icg]
    set counted [new_net eco1_counted]
    new_cell eco1_counted BUFx4_ASAP7_75t_R [center $counter_gate] [list A [pin_net $counter_gate ENA] Y $counted]

    if {$reset_inverted} {
        set core_reset_n $reset_copy
    } else {
        set core_reset_n [new_net eco1_reset_n]
        new_cell eco1_reset_n INVx1_ASAP7_75t_R $control_at [list A $reset_copy Y $core_reset_n]
    }

    # Controls of each group of eight bits
    # Capture, its complement, the core reset and the read select each drive
    # eight loads, from a gate of their own beside the group's flops.
    for {set group 0} {$group < $width / 8} {incr group} {
        set group_at [center $pages_in_flop([expr {$group * 8 + 4}])]
        set capture($group) [new_net eco1_capture_$group]
        new_cell eco1_capture_$group AND2x4_ASAP7_75t_R $group_at \
            [list A $counted B $clear_after Y $capture($group)]
        set capture_n($group) [new_net eco1_capture_n_$group]
        new_cell eco1_capture_n_$group NAND2x2_ASAP7_75t_R $group_at \
            [list A $counted B $clear_after Y $capture_n($group)]
        set core_reset($group) [new_net eco1_reset_$group]
        if {$reset_inverted} {
            new_cell eco1_reset_$group INVx2_ASAP7_75t_R $group_at [list A $reset_copy Y $core_reset($group)]
        } else {
            new_cell eco1_reset_$group BUFx2_ASAP7_75t_R $group_at [list A $reset_copy Y $core_reset($group)]
        }
        set read_select_n($group) [new_net eco1_read_select_n_$group]
        set read_at [center $rdata_flop([expr {$group * 8 + 4}])]
        new_cell eco1_read_select_n_$group NAND2x1_ASAP7_75t_R $read_at \
            [list A $read_open B $core_reset_n Y $read_select_n($group)]
    }

    # Scan enable tap
    # The new flops take scan_en through one buffer on the scan enable net of the
    # flop that they are stitched in ahead of. A BUFx2 there left 314 ps of slew
    # at the far SE pins against the 320 ps limit, so the buffer is a BUFx4.
    set link_flop [start_inst $scan_link_flop]
    set scan_enable [new_net eco1_scan_enable]
    new_cell eco1_scan_enable BUFx4_ASAP7_75t_R [center $link_flop] [list A [pin_net $link_flop SE] Y $scan_enable]

    # Register bits and read path
    # Each flop goes beside the PAGES_IN bit that it copies, and each read gate
    # beside its core_rdata flop.
    for {set bit 0} {$bit < $width} {incr bit} {
        set first_error_n($bit) [new_net "eco1_first_error_n_$bit"]
        set next($bit) [new_net "eco1_first_error_next_$bit"]
        set flop_at($bit) [center $pages_in_flop($bit)]
        set flop_name($bit) "u_regs.first_error\\\[$bit\\\]$flop_suffix"
        new_cell $flop_name($bit) $flop_master $flop_at($bit) [list QN $first_error_n($bit) D $next($bit) SE $scan_enable]
        set group [expr {$bit / 8}]
        new_cell eco1_first_error_next_$bit AOI221x1_ASAP7_75t_R $flop_at($bit) \
            [list A1 $capture($group) A2 $pages_in_n($bit) B1 $capture_n($group) B2 $first_error_n($bit) \
            C $core_reset($group) Y $next($bit)]

        set read_term [new_net eco1_read_term_$bit]
        set read_at [center $rdata_flop($bit)]
        new_cell eco1_read_term_$bit NOR2x1_ASAP7_75t_R $read_at \
            [list A $read_select_n($group) B $first_error_n($bit) Y $read_term]
        set read_data [new_net eco1_read_data_$bit]
        set frozen_data [pin_net $rdata_flop($bit) D]
        new_cell eco1_read_data_$bit OR2x2_ASAP7_75t_R $read_at [list A $frozen_data B $read_term Y $read_data]
        rewire $rdata_flop($bit) D $read_data
    }

    # Clock
    # At most leaf_quota new flops go to a leaf, never past the tree's cluster
    # size, each to the nearest leaf with room. No clock cell is added.
    if {[dict size $leaves] * $leaf_quota < $width} {
        fail_flow "the register block's [dict size $leaves] clock leaves cannot take $width flops"
    }
    set leaf_report [open $::report_dir/$round.leaves.txt w]
    puts $leaf_report "leaf, start sinks, new flops"
    for {set bit 0} {$bit < $width} {incr bit} {
        lassign $flop_at($bit) x y
        set best ""
        dict for {name entry} $leaves {
            lassign $entry net sinks leaf_x leaf_y added
            if {$added >= $leaf_quota || $sinks + $added >= $leaf_limit} {
                continue
            }
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            fail_flow "no clock leaf has room for bit $bit"
        }
        lassign [dict get $leaves $best] net sinks leaf_x leaf_y added
        [[$block findInst $flop_name($bit)] findITerm CLK] connect $net
        dict set leaves $best [list $net $sinks $leaf_x $leaf_y [expr {$added + 1}]]
        set leaf_of($bit) $best
    }
    dict for {name entry} $leaves {
        lassign $entry net sinks leaf_x leaf_y added
        puts $leaf_report "$name $sinks $added"
    }
    close $leaf_report

    # Scan
    # The new flops join chain 0 ahead of scan_link_flop, in the order of a walk
    # from the flop before it to the nearest next flop. SDFHx1 shifts out QN, and
    # the 32 added inversions leave the chain's polarity as it was.
    set chain_in [pin_net $link_flop SI]
    set order {}
    set left {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend left $bit
    }
    set here [center $link_flop]
    foreach iterm [$chain_in getITerms] {
        if {[$iterm isOutputSignal]} {
            set here [center [$iterm getInst]]
        }
    }
    while {[llength $left]} {
        set best -1
        foreach bit $left {
            lassign $flop_at($bit) x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $bit
                set best_distance $distance
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set here $flop_at($best)
    }
    set previous $chain_in
    foreach bit $order {
        [[$block findInst $flop_name($bit)] findITerm SI] connect $previous
        set previous $first_error_n($bit)
    }
    rewire $link_flop SI $previous
    set file [open $::report_dir/$round.scan_order.txt w]
    puts $file "chain 0, ahead of $scan_link_flop: [join $order { }]"
    close $file

    puts "FIRST_ERROR change: [llength $added_cells] cells added, the D pins of $width core_rdata flops and the SI pin of $scan_link_flop rewired"
}

# Worst paths through the new logic and into the new flops
proc new_logic_paths {label} {
    foreach {check scene delay} {setup func_slow max hold func_fast min shift_hold shift_fast min} {
        report_checks -path_delay $delay -scene $scene -through [get_pins eco1_*/Y] -group_path_count 5 \
            -fields {slew cap fanout} > $::report_dir/$::round.$label.new_logic.$check.txt
        report_checks -path_delay $delay -scene $scene -to [get_pins {u_regs.first_error*/D u_regs.first_error*/SI}] \
            -group_path_count 5 -fields {slew cap fanout} > $::report_dir/$::round.$label.new_flops.$check.txt
    }
}

# Repair of the new logic
# Every start cell and net is held, so that repair can only size the new cells
# and buffer the new nets. The new nets carry placement estimates here, and the
# whole top is extracted again once it is routed. Hold is repaired with a
# margin at the fast corner of both modes: the new scan links and the shift
# mode's clk_reg paths into the new flops need delay cells.
set repair_new_logic {
    set start_nets {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added_cells [$inst getName]] < 0} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![string match eco1_* [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend start_nets $net
        }
    }
    estimate_parasitics -placement
    new_logic_paths unrepaired
    repair_design
    eco_repair_hold_if_needed $hold_margin
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net $start_nets {
        $net setDoNotTouch 0
    }
}
set changed [eco_round_apply "$change\n$repair_new_logic" $filler_cells]
eco_round_extract
puts "After the FIRST_ERROR change:"
set needs [eco_needs [eco_round_report after]]
leaf_figures $leaves after

new_logic_paths after
reset_paths after

eco_round_save $round $physical_cells
if {[llength $needs]} {
    puts "The FIRST_ERROR change leaves misses: $needs"
}
