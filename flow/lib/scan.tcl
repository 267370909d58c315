# Scan insertion by database edits

# The kit's scan flop SDFH has only QN, like the DFFHQN that synthesis maps to, so
# a swap keeps the polarity of every register. The new cell takes the old name,
# because sign-off pairs registers with the RTL by name.
proc swap_scan_flops {scan_enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
            if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
                fail_flow "[$inst getName] is a $master, which has no scan flop"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}__swapped"
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        $scan_flop setOrient [$inst getOrient]
        $scan_flop setLocation {*}[$inst getLocation]
        $scan_flop setPlacementStatus [$inst getPlacementStatus]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    global_connect
    puts "Swapped $swapped flops for scan flops"
    return $swapped
}

# Chains are cut from one path that snakes over the block in bands of rows, so each
# chain covers a compact area and its links are short.
proc stitch_scan_chains {chains band_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            fail_flow "[$inst getName] is stitched already"
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    if {$count < $chains} {
        fail_flow "only $count scan flops for $chains chains"
    }

    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set previous [port_net $block "scan_in\[$chain\]"]
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $flops $index 2]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        drive_port_from $block "scan_out\[$chain\]" $previous
        lappend report [expr {$last - $first + 1}]
    }
    puts "Stitched $count scan flops into $chains chains of [join $report {, }]"
    return $report
}

proc port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail_flow "port $port is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low, through a tie cell or a port buffer behind
# one. The port moves to the output of the last flop of its chain, and the tie
# logic goes once it drives nothing else.
proc drive_port_from {block port net} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail_flow "port $port is missing"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_constant_driver $port $old
    }
    $bterm connect $net
}

proc remove_constant_driver {port net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    } elseif {[string match BUF* $master]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        remove_constant_driver $port $input
    } else {
        fail_flow "$port is driven by [$driver getName] ($master), not by tie logic"
    }
}
