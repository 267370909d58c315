# Spare-cell islands on a routed level
#
# Every island holds the same generic mix (doc/plan.rst, spare cells) with one
# tie-low cell whose net holds every input of the island. Islands stand on a
# regular grid over the standard-cell rows, with more of them beside the
# control logic. The cells are legalized into free sites while every start cell
# is held, so only fill moves. Spare flops are clocked from ungated clk_core
# leaves of the main tree only, at most two new sinks a leaf; an island with no
# such leaf in reach gets no flop.

source [file dirname [info script]]/../flow/lib/setup.tcl
if {$::env(FLOW_LEVEL) eq "top"} {
    source [file dirname [info script]]/../flow/top/setup.tcl
    set fill_cells $filler_cells
} else {
    source [file dirname [info script]]/../flow/lane/setup.tcl
    set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
}
source [file dirname [info script]]/rounds.tcl

set round spare
set grid_pitch $::env(SPARE_PITCH)
set control_modules $::env(SPARE_CONTROL)
set control_islands $::env(SPARE_CONTROL_ISLANDS)
set leaf_reach [expr {int($::env(SPARE_LEAF_REACH) * 1000)}]
set leaf_new_sinks 2
set leaf_min_flops 4
set leaf_limit 24

# Island mix
set flop_master SDFHx1_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_R
set gate_mix {
    nand2_0 NAND2x1_ASAP7_75t_R {A B}
    nand2_1 NAND2x1_ASAP7_75t_R {A B}
    nor2_0 NOR2x1_ASAP7_75t_R {A B}
    nor2_1 NOR2x1_ASAP7_75t_R {A B}
    and2_0 AND2x2_ASAP7_75t_R {A B}
    and2_1 AND2x2_ASAP7_75t_R {A B}
    or2_0 OR2x2_ASAP7_75t_R {A B}
    aoi22_0 AOI22x1_ASAP7_75t_R {A1 A2 B1 B2}
    oai22_0 OAI22x1_ASAP7_75t_R {A1 A2 B1 B2}
    inv_0 INVx1_ASAP7_75t_R {A}
    inv_1 INVx1_ASAP7_75t_R {A}
    buf_0 BUFx4_ASAP7_75t_R {A}
}

eco_round_read $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

puts "Before the spare cells at $::env(CLK_CORE_PERIOD) ps:"
eco_round_report before

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Standard-cell area and blocked regions
set cell_area 0
set cell_count 0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend blocks [$inst getBBox]
        continue
    }
    if {[lsearch -exact $physical_cells [$master getName]] >= 0} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

# Rows, as boxes, for the grid and the distance figure
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc on_row {x y} {
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Island places
# A grid point counts where a row lies under it and a row site within a
# quarter pitch on each side, so that the island can be legalized close by.
set core [$block getCoreArea]
set pitch [expr {int($grid_pitch * 1000)}]
set islands {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set near 0
        foreach {dx dy} [list 0 0 [expr {$pitch / 4}] 0 [expr {-$pitch / 4}] 0 0 [expr {$pitch / 4}] 0 [expr {-$pitch / 4}]] {
            if {[on_row [expr {$x + $dx}] [expr {$y + $dy}]]} {
                set near 1
                break
            }
        }
        if {$near} {
            lappend islands [list grid $x $y]
        }
    }
}
set grid_islands [llength $islands]

# Control logic islands, around the cells of each named module
foreach module $control_modules {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "$module.*" [$inst getName]] && [$inst getMaster] ne "NULL"
                && [[$inst getMaster] getType] ne "BLOCK"} {
            lassign [center $inst] cx cy
            incr sum_x $cx
            incr sum_y $cy
            incr count
        }
    }
    if {$count == 0} {
        fail_flow "no cell of module $module"
    }
    set mx [expr {$sum_x / $count}]
    set my [expr {$sum_y / $count}]
    for {set index 0} {$index < $control_islands} {incr index} {
        set angle [expr {2 * 3.14159265 * $index / $control_islands}]
        set radius 6000
        lappend islands [list $module [expr {$mx + int($radius * cos($angle))}] [expr {$my + int($radius * sin($angle))}]]
    }
}

# Clock leaves that may take a spare flop
# Only leaves of the main clk_core tree whose every sink is a flop, and at
# least leaf_min_flops of them: no clk_reg leaf, no leaf behind a clock gate,
# no leaf that feeds a clock gate (those run early) and no macro leaf.
proc leaf_kind {net} {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk_core $name]} {
        return "is not a leaf of the main clk_core tree"
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[$master getType] eq "BLOCK"} {
            return "clocks a macro or a partition"
        }
        if {[string match ICG* [$master getName]]} {
            return "feeds a clock gate"
        }
        if {![$master isSequential]} {
            return "feeds a [$master getName]"
        }
        incr flops
    }
    if {$flops < $::leaf_min_flops} {
        return "clocks only $flops flops"
    }
    return ""
}

set leaves [dict create]
foreach net [$block getNets] {
    if {[leaf_kind $net] ne ""} {
        continue
    }
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [center [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
    }
    dict set leaves [$net getName] [list $net $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] 0]
}
puts "Clock leaves open to spare flops: [dict size $leaves]"

proc leaf_figures {leaves label} {
    set file [open $::report_dir/$::round.clock_$label.txt w]
    puts $file [format "%-26s %6s %4s %9s %9s %9s %9s %9s %9s" leaf sinks new \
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
            if {[string match spare_* [$inst getName]]} {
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
        if {$label eq "after" && $new == 0} {
            continue
        }
        puts $file [format "%-26s %6d %4d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $sinks $new \
            [tcl::mathfunc::max {*}$slews_max] [tcl::mathfunc::min {*}$slews_min] \
            [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    close $file
}
leaf_figures $leaves before

# The islands, run inside the round after the fill is out
set added_cells {}
set change {
    set index 0
    set flops 0
    set island_report [open $::report_dir/$round.islands.txt w]
    puts $island_report [format "%-12s %-24s %9s %9s %-26s" island kind x_um y_um clock_leaf]
    foreach island $islands {
        lassign $island kind x y
        set prefix [format "spare_%03d" $index]
        set tie [odb::dbNet_create $block ${prefix}_tie_net]
        set inst [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm L] connect $tie
        lappend added_cells [$inst getName]
        foreach {name master pins} $gate_mix {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach pin $pins {
                [$inst findITerm $pin] connect $tie
            }
            lappend added_cells [$inst getName]
        }

        # Flop on the nearest open leaf in reach
        set best ""
        dict for {name entry} $leaves {
            lassign $entry net sinks leaf_x leaf_y added
            if {$added >= $leaf_new_sinks || $sinks + $added >= $leaf_limit} {
                continue
            }
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance <= $leaf_reach && ($best eq "" || $distance < $best_distance)} {
                set best $name
                set best_distance $distance
            }
        }
        if {[info exists ::env(SPARE_FORCE_LEAF)] && $index == 0} {
            set best $::env(SPARE_FORCE_LEAF)
        }
        set leaf_name -
        if {$best ne ""} {
            set net [$block findNet $best]
            if {$net eq "NULL"} {
                fail_flow "no net $best"
            }
            set why [leaf_kind $net]
            if {$why ne ""} {
                fail_flow "spare flop of $prefix on $best, a net that $why"
            }
            set inst [odb::dbInst_create $block [$db findMaster $flop_master] ${prefix}_dff]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach pin {D SI SE} {
                [$inst findITerm $pin] connect $tie
            }
            [$inst findITerm CLK] connect $net
            lappend added_cells [$inst getName]
            lassign [dict get $leaves $best] net sinks leaf_x leaf_y added
            dict set leaves $best [list $net $sinks $leaf_x $leaf_y [expr {$added + 1}]]
            set leaf_name $best
            incr flops
        }
        puts $island_report [format "%-12s %-24s %9.2f %9.2f %-26s" $prefix $kind [expr {$x / 1000.0}] \
            [expr {$y / 1000.0}] $leaf_name]
        incr index
    }
    close $island_report
    foreach name $added_cells {
        [$block findInst $name] setDoNotTouch 1
    }
    puts "Spare islands: $index ($grid_islands on the grid), $flops with a flop"
}

set changed [eco_round_apply $change $fill_cells]
eco_round_extract
puts "After the spare cells:"
set needs [eco_needs [eco_round_report after]]
leaf_figures $leaves after

# Figures: cells, area and the largest distance from a row site to an island
set spare_area 0
set spare_count 0
set island_at [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    regexp {^(spare_[0-9]+)_} [$inst getName] -> island
    lassign [center $inst] x y
    dict lappend island_at $island [list $x $y]
}
set island_centers {}
dict for {island places} $island_at {
    set sx 0
    set sy 0
    foreach place $places {
        incr sx [lindex $place 0]
        incr sy [lindex $place 1]
    }
    lappend island_centers [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
}
set farthest 0
set farthest_at {}
set step 1080
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x <= $x1} {incr x $step} {
        set nearest -1
        foreach island $island_centers {
            set distance [expr {hypot($x - [lindex $island 0], $y - [lindex $island 1])}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [list $x $y]
        }
    }
}
set file [open $::report_dir/$round.figures.txt w]
foreach {label value} [list \
        islands [dict size $island_at] \
        spare_cells $spare_count \
        spare_area_um2 [format %.2f $spare_area] \
        start_cells $cell_count \
        start_cell_area_um2 [format %.2f $cell_area] \
        spare_cells_pct [format %.2f [expr {100.0 * $spare_count / $cell_count}]] \
        spare_area_pct [format %.2f [expr {100.0 * $spare_area / $cell_area}]] \
        farthest_site_um [format %.1f [expr {$farthest / 1000.0}]] \
        farthest_site_at_um [format "%.1f %.1f" [expr {[lindex $farthest_at 0] / 1000.0}] [expr {[lindex $farthest_at 1] / 1000.0}]]] {
    puts $file [format "%-22s %s" $label $value]
    puts [format "  %-22s %s" $label $value]
}
close $file

# Largest displacement of an island's cells from its place
set file [open $::report_dir/$round.spread.txt w]
foreach island [lsort [dict keys $island_at]] {
    set places [dict get $island_at $island]
    set xs {}
    set ys {}
    foreach place $places {
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
    }
    puts $file [format "%s %.1f x %.1f um" $island [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]]
}
close $file

eco_round_save $round $physical_cells
if {[llength $needs]} {
    fail_flow "the spare cells leave misses: $needs"
}
