# Functional ECO: the register port's third request flop on the routed base top
#
# The routed top was built from the register port with two request flops. The
# change adds request_middle between request_early and request, so that a
# request first seen at the clk_reg edge where the port reset is first seen
# low is cleared before it reaches the core:
#
#   request_middle.D = the frozen request.D   (~reg_reset & request_early & armed)
#   request.D        = ~reg_reset & request_middle
#
# SDFHx1 has only QN, so the new flop's output net carries ~request_middle and
# request.D is NOR2(reg_reset, ~request_middle). reg_reset is the QN net of the
# port reset synchronizer's second flop. The new flop takes the clock leaf and
# the scan enable of request and joins the chain just ahead of it. Every start
# cell keeps its place and master. Repair may only size the new cells and
# buffer the new nets.

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/top/setup.tcl
source [file dirname [info script]]/rounds.tcl

set round request_stage
set flop_master SDFHx1_ASAP7_75t_R
set request_name {u_reg_if.request$_SDFF_PP0_}
set middle_name {u_reg_if.request_middle$_SDFF_PP0_}
set reset_name {u_reset.u_reg_sync.second_stage$_DFF_P_}

eco_round_read $::env(ECO_START)
set block [ord::get_db_block]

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

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Paths into and out of the request flops, before and after
proc request_paths {label} {
    foreach {check scene delay} {setup func_slow max hold func_fast min shift_hold shift_fast min} {
        set pins [get_pins {u_reg_if.request$*/D u_reg_if.request$*/SI u_reg_if.request_middle*/D u_reg_if.request_middle*/SI}]
        report_checks -path_delay $delay -scene $scene -to $pins \
            -group_path_count 5 -fields {slew cap fanout} > $::report_dir/$::round.$label.request.$check.txt
    }
}

puts "Before the request stage change at $::env(CLK_CORE_PERIOD) ps:"
eco_round_report before
request_paths before

set added_cells {}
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

set change {
    set request [start_inst $request_name]
    if {[[$request getMaster] getName] ne $flop_master} {
        fail_flow "$request_name is a [[$request getMaster] getName], not a $flop_master"
    }
    set frozen_next [pin_net $request D]
    set scan_before [pin_net $request SI]
    set reg_reset [pin_net [start_inst $reset_name] QN]
    set at [center $request]

    set middle_n [new_net eco_request_middle_n]
    new_cell $middle_name $flop_master $at [list D $frozen_next CLK [pin_net $request CLK] \
        SE [pin_net $request SE] SI $scan_before QN $middle_n]
    set request_next [new_net eco_request_next]
    new_cell eco_request_next NOR2x1_ASAP7_75t_R $at [list A $reg_reset B $middle_n Y $request_next]
    rewire $request D $request_next
    rewire $request SI $middle_n

    puts "Request stage change: [llength $added_cells] cells added, the D and SI pins of $request_name rewired"
}

# Repair of the new logic
# Every start cell and net is held, so that repair can only size the new cells
# and buffer the new nets.
set repair_new_logic {
    set start_nets {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added_cells [$inst getName]] < 0} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![string match eco_request_* [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend start_nets $net
        }
    }
    estimate_parasitics -placement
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
puts "After the request stage change:"
set needs [eco_needs [eco_round_report after]]
request_paths after

eco_round_save $round $physical_cells
if {[llength $needs]} {
    puts "The request stage change leaves misses: $needs"
}
