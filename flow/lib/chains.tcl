# Scan chain trace and report

# Follows one link of a chain from a net through buffers and inverters. Returns
# {flop INST parity} at the next scan input, or {port NAME parity} at the end.
proc next_scan_stop {net parity} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend stops [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend stops [list flop $inst $parity]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend stops {*}[next_scan_stop [[$inst findITerm Y] getNet] $parity]
        } elseif {[string match INV* $master]} {
            lappend stops {*}[next_scan_stop [[$inst findITerm Y] getNet] [expr {!$parity}]]
        }
    }
    return $stops
}

# Each chain is traced from its scan input to its scan output. The kit's scan flop
# has only QN, so every flop inverts. The parity is that of the whole chain, from
# scan_in to scan_out, with the inverters that repair may have added.
proc report_scan_chains {chains path first_stage_pattern} {
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file [format "%-6s %7s %7s  %-50s %s" chain length parity first last]
    set total 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set parity 0
        set length 0
        set first ""
        set last ""
        while 1 {
            set stops [next_scan_stop $net $parity]
            if {[llength $stops] != 1} {
                close $file
                fail_flow "chain $chain has [llength $stops] ways on after $length flops ([join $stops {, }])"
            }
            lassign [lindex $stops 0] kind object parity
            if {$kind eq "port"} break
            if {$first eq ""} { set first [$object getName] }
            set last [$object getName]
            set parity [expr {!$parity}]
            incr length
            if {$length > 100000} {
                close $file
                fail_flow "chain $chain does not end"
            }
            set net [[$object findITerm QN] getNet]
        }
        if {$object ne "scan_out\[$chain\]"} {
            close $file
            fail_flow "chain $chain ends at $object"
        }
        if {[string match $first_stage_pattern $last]} {
            close $file
            fail_flow "chain $chain ends on the synchronizer stage $last"
        }
        puts $file [format "%-6d %7d %7s  %-50s %s" $chain $length [expr {$parity ? "invert" : "true"}] $first $last]
        incr total $length
    }
    close $file
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    if {$total != $flops} {
        fail_flow "chains hold $total of $flops scan flops"
    }
    puts "Scan chains: $total flops in $chains chains, see $path"
}
