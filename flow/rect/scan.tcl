# Scan flops and spare-cell islands of the rectangular derivative
#
# As in the L, every flop is swapped for its scan flop. This build then adds
# islands of the generic spare mix (doc/plan.rst, "Spare cells") before global
# placement: on a square grid over the rows, and around the control logic,
# whose places a trial global placement gives. Each island stands in one row,
# in free sites, and is held there (FIRM), so that placement, the tree and
# repair leave it where it is. Unlike the islands added to a routed level, the
# spare flops here are ordinary members of the design: clocked from the clk_core
# port, which the tree then buffers like any other flop's clock, with SE on
# scan_en and SI left open, so that the placement stage stitches them into the
# scan chains by location. Only their D is tied low. Every other input of the
# island is tied low, and outputs other than the flops' QN are left open.

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/setup.tcl

read_top_views
load_stage 2_pdn

swap_scan_flops scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]

# Island mix, as in the spare-cell revision of the L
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

# Standard cells before the islands, for the shares
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Trial placement for the places of the control logic
# A timing-blind global placement at the flow's density shows where each
# control module gathers. Its cells go back to unplaced afterwards, so that the
# placement stage starts from the same state as in the L.
global_placement -density $place_density
proc module_center {module} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$module.*" [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        fail_flow "no cell of module $module"
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set control_centers {}
foreach module $spare_control {
    lappend control_centers $module [module_center $module]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

# Rows and the sites already taken in each (taps and end caps)
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Island width: the cells side by side in one row
set island_cells [list tie $tie_master {L} dff $flop_master {D SI SE}]
foreach {name master pins} $gate_mix {
    lappend island_cells $name $master $pins
}
set island_width 0
foreach {name master pins} $island_cells {
    incr island_width [[$db findMaster $master] getWidth]
}

# The free place of that width in a row nearest to a point, searched over the
# rows within reach of it
proc free_place {x y reach} {
    global rows taken island_width site_width
    set best ""
    foreach row $rows {
        lassign $row x0 y0 x1 y1 orient
        set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$dy > $reach || $x1 - $x0 < $island_width} {
            continue
        }
        set used [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
        # Start on a site, at the nearest site to the point, and walk out both ways
        set start [expr {$x0 + (max($x0, min($x - $island_width / 2, $x1 - $island_width)) - $x0) / $site_width * $site_width}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            foreach left [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
                if {$left < $x0 || $left + $island_width > $x1 || abs($left + $island_width / 2 - $x) > $reach} {
                    continue
                }
                set free 1
                foreach span $used {
                    if {$left < [lindex $span 1] && [lindex $span 0] < $left + $island_width} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set cost [expr {abs($left + $island_width / 2 - $x) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $left $y0 $orient]
                    }
                    break
                }
            }
            if {$best ne "" && $step * $site_width > [lindex $best 0]} {
                break
            }
        }
    }
    return $best
}

# Island places: grid points with a row within a quarter pitch, then the
# control islands round each module's centre
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set places {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        lappend places [list grid $x $y [expr {$pitch / 4}]]
    }
}
set radius [expr {round($spare_control_radius * $dbu)}]
foreach {module center} $control_centers {
    lassign $center mx my
    for {set index 0} {$index < $spare_control_islands} {incr index} {
        set angle [expr {2 * 3.14159265 * $index / $spare_control_islands}]
        lappend places [list $module [expr {$mx + round($radius * cos($angle))}] \
            [expr {$my + round($radius * sin($angle))}] [expr {$pitch / 4}]]
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm clk_core] getNet]
if {$scan_enable eq "NULL" || $core_clock eq "NULL"} {
    fail_flow "scan_en or clk_core has no net"
}
set index 0
set grid_islands 0
set spare_area 0.0
set spare_count 0
set island_report [open $report_dir/spare.islands.txt w]
puts $island_report [format "%-12s %-12s %9s %9s %9s %9s" island kind aim_x_um aim_y_um x_um y_um]
foreach place $places {
    lassign $place kind x y reach
    set found [free_place $x $y $reach]
    if {$found eq ""} {
        continue
    }
    lassign $found cost left row_y row_orient
    set prefix [format "spare_%03d" $index]
    set tie [odb::dbNet_create $block ${prefix}_tie_net]
    set cursor $left
    foreach {name master pins} $island_cells {
        set cell [$db findMaster $master]
        set inst [odb::dbInst_create $block $cell ${prefix}_$name]
        $inst setOrient $row_orient
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        if {$name eq "tie"} {
            [$inst findITerm L] connect $tie
        } elseif {$name eq "dff"} {
            [$inst findITerm D] connect $tie
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect $core_clock
        } else {
            foreach pin $pins {
                [$inst findITerm $pin] connect $tie
            }
        }
        # The flop stays open to the chain stitch, which connects its SI and QN.
        if {$name ne "dff"} {
            $inst setDoNotTouch 1
        }
        incr cursor [$cell getWidth]
        incr spare_count
        set spare_area [expr {$spare_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    }
    dict lappend taken $row_y [list $left $cursor]
    puts $island_report [format "%-12s %-12s %9.2f %9.2f %9.2f %9.2f" $prefix $kind \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}]]
    if {$kind eq "grid"} {
        incr grid_islands
    }
    incr index
}
close $island_report
global_connect
check_supplies

# Largest distance from a row site to the nearest island
set centers {}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        set box [$inst getBBox]
        lappend centers [list [expr {[$box xMin] + $island_width / 2}] [$box yMin]]
    }
}
set farthest 0.0
set farthest_at {0 0}
foreach row $rows {
    lassign $row x0 y0 x1 y1 orient
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x <= $x1} {incr x 1080} {
        set nearest -1
        foreach center $centers {
            set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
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
set file [open $report_dir/spare.figures.txt w]
foreach {label value} [list \
        islands $index \
        grid_islands $grid_islands \
        control_islands [expr {$index - $grid_islands}] \
        spare_flops $index \
        spare_cells $spare_count \
        spare_area_um2 [format %.2f $spare_area] \
        start_cells $cell_count \
        start_cell_area_um2 [format %.2f $cell_area] \
        spare_cells_pct [format %.2f [expr {100.0 * $spare_count / $cell_count}]] \
        spare_area_pct [format %.2f [expr {100.0 * $spare_area / $cell_area}]] \
        farthest_site_um [format %.1f [expr {$farthest / $dbu}]] \
        farthest_site_at_um [format "%.1f %.1f" [expr {[lindex $farthest_at 0] / double($dbu)}] [expr {[lindex $farthest_at 1] / double($dbu)}]]] {
    puts $file [format "%-22s %s" $label $value]
    puts [format "  %-22s %s" $label $value]
}
close $file
if {$index == 0} {
    fail_flow "no spare island found a place"
}

save_stage 3_scan
