# Top scan chains
# Chain k runs from scan_in[k] through segment k of the top's own flops and then
# through chain k of each lane in the order of scan_lane_order. The clk_reg flops
# head chain 0 and pass on to clk_core through a lockup latch on clk_reg.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]

# Clock of a flop, through clock gates and buffers back to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Flops in one path that snakes over the block in bands
proc snake_order {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

set reg_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        fail_flow "[$inst getName] is stitched already"
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq "clk_reg"} {
        lappend reg_flops $inst
    } elseif {$clock eq "clk_core"} {
        lappend core_flops $inst
    } else {
        fail_flow "[$inst getName] is clocked from '$clock', not from clk_core or clk_reg"
    }
}
set reg_flops [snake_order $reg_flops]
set core_flops [snake_order $core_flops]

# A segment must not end on a flop whose output already reaches a lane, directly
# or through buffers and inverters, nor on a flop of the reset controller, whose
# outputs become the lanes' reset a cycle later. The lane's timing model cannot
# tell that two of its pins switch together. Nor may a segment end on a
# synchronizer's first stage, or on a spare flop of a build that stitches its
# spares (its D is tied low, so two such ends would be lane pins that hold the
# same value in the functional mode).
proc reaches_lane {net depth} {
    if {$net eq "NULL" || $depth > 8} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "ibwt_lane"} {
            return 1
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            if {[reaches_lane [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc chain_end_allowed {inst} {
    set name [$inst getName]
    if {[string match *first_stage* $name] || [string match u_reset.* $name] || [string match spare_* $name]} {
        return 0
    }
    expr {![reaches_lane [[$inst findITerm QN] getNet] 0]}
}

# Segments of equal length, with the clk_reg flops counted in segment 0. Each
# segment ends on the flop that may end it nearest to its boundary in the snake.
set total [expr {[llength $reg_flops] + [llength $core_flops]}]
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set boundary [expr {($chain + 1) * $total / $scan_chains - [llength $reg_flops] - 1}]
    set found ""
    for {set step 0} {$found eq "" && $step < [llength $core_flops]} {incr step} {
        foreach index [list [expr {$boundary - $step}] [expr {$boundary + $step + 1}]] {
            set inst [lindex $core_flops $index]
            if {$found eq "" && $inst ne "" && $inst ni $ends && [chain_end_allowed $inst]} {
                set found $inst
            }
        }
    }
    if {$found eq ""} {
        fail_flow "no flop may end scan segment $chain"
    }
    lappend ends $found
}
set rest {}
foreach inst $core_flops {
    if {$inst ni $ends} {
        lappend rest $inst
    }
}
set segments {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains - [llength $reg_flops] - $chain - 1}]
    lappend segments [concat [lrange $rest $start [expr {$end - 1}]] [list [lindex $ends $chain]]]
    set start $end
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set lanes [lmap name $scan_lane_order {$block findInst $name}]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set scan_buffer_master [[ord::get_db] findMaster $scan_buffer_cell]
set scan_buffers {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_name "scan_in\[$chain\]"
    foreach lane $lanes {
        [$lane findITerm $port_name] disconnect
    }
    set net [port_net $block $port_name]
    set flops [lindex $segments $chain]
    if {$chain == 0} {
        foreach inst $reg_flops {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
        $lockup setLocation {*}[[lindex $reg_flops end] getLocation]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm CLK] connect [[$block findBTerm clk_reg] getNet]
        [$lockup findITerm D] connect $net
        set net [output_net $lockup Q]
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }
    foreach lane $lanes {
        [$lane findITerm $port_name] connect $net
        # A lane's scan output comes from deep inside the lane and drives weakly, so
        # it gets a buffer right at the pin, kept out of the reach of later repairs.
        set pin [$lane findITerm "scan_out\[$chain\]"]
        set name "[$lane getName]_scan_out_$chain"
        set buffer [odb::dbInst_create $block $scan_buffer_master $name]
        [$buffer findITerm A] connect [output_net $lane "scan_out\[$chain\]"]
        set net [odb::dbNet_create $block ${name}_buffered]
        [$buffer findITerm Y] connect $net
        set pin_box [$pin getBBox]
        set lane_box [$lane getBBox]
        set offset [expr {[$pin_box yMin] < [$lane_box yCenter] ? -3 * $dbu : 3 * $dbu}]
        $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + $offset}]
        $buffer setPlacementStatus PLACED
        lappend scan_buffers $name
    }
    drive_port_from $block "scan_out\[$chain\]" $net
    lappend lengths [expr {[llength $flops] + ($chain == 0 ? [llength $reg_flops] : 0)}]
}
global_connect
set_dont_touch [get_cells $scan_buffers]
puts "Stitched $total top scan flops into $scan_chains chains of [join $lengths {, }], each through [llength $lanes] lanes"
