# Top power grid

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

read_top_views
load_stage 1_floorplan

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 phase over the lanes
# The drop analysis draws the current of each lane supply pin at the middle of the
# pin, which is the middle of the lane for its full-width straps. A VDD and a VSS
# strap therefore straddle the middle of every lane, and the pitch is the one near
# 5.44 um that fits a whole number of times between the two lane columns. At an
# arbitrary phase the same grid dropped up to 3.7% at the lanes' middles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ibwt_lane"} {
        set box [$inst getBBox]
        lappend lane_middles [expr {round(([$box xMin] + [$box xMax]) / 2.0)}]
    }
}
set lane_middles [lsort -integer -unique $lane_middles]
if {[llength $lane_middles] != 2} {
    fail_flow "expected two lane columns, found middles at [join $lane_middles {, }]"
}
set m7_width 0.544
set m7_spacing 0.352
set column_span [expr {([lindex $lane_middles 1] - [lindex $lane_middles 0]) / double($dbu)}]
set m7_pitch [expr {round($column_span / round($column_span / 5.44) * $dbu) / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set vdd_left [expr {[lindex $lane_middles 0] / double($dbu) - $m7_spacing / 2.0 - $m7_width}]
set m7_offset [expr {round(fmod($vdd_left - $core_left + 10 * $m7_pitch, $m7_pitch) * $dbu) / double($dbu)}]
puts "M7 straps: pitch $m7_pitch um, offset $m7_offset um from the core edge at $core_left um"

# Core grid
# Rails and M5/M6 straps feed the top's own cells. M7 runs over everything and
# drops onto the lanes' M6 straps. M8 and M9 carry the supply from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# M8 and M9 repeat four times in each bump pitch, so that every pad sits over two
# or three straps of its own supply. At one strap a bump pitch, the lanes' load
# dropped over 6% on these thin layers.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch [expr {$bump_pitch / 4}] -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch [expr {$bump_pitch / 4}] -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's rules want wider cut spacing above M6 than pdngen's default arrays give.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes
# Their supply pins are the M6 straps, reached from the M7 straps that cross them.
define_pdn_grid -name lane -macro -cells ibwt_lane -halo 0 -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# Output buffers
# Their supply pins run along M4, under the core grid's M5 straps.
define_pdn_grid -name buffer -macro -cells fakeram_256x128 -halo 2 -voltage_domains CORE
add_pdn_connect -grid buffer -layers {M4 M5}

pdngen
global_connect
check_supplies

# Bump array
# Bumps sit on a square lattice, VDD and VSS alternating like a checkerboard, so the
# nearest bump of the same supply is the pitch times 1.4 away. Each bump feeds three
# points along every M9 strap of its supply under its pad, and these points are
# written out for the sign-off drop analysis.
set pad_half [expr {$bump_pad / 2.0}]
set die_box [$block getDieArea]
set columns [expr {int([$die_box dx] / $dbu / $bump_pitch)}]
set rows [expr {int([$die_box dy] / $dbu / $bump_pitch)}]
set m9 [[ord::get_db_tech] findLayer M9]
set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {($column + 0.5) * $bump_pitch}]
        set bump_y [expr {($row + 0.5) * $bump_pitch}]
        set x0 [expr {round(($bump_x - $pad_half) * $dbu)}]
        set x1 [expr {round(($bump_x + $pad_half) * $dbu)}]
        set y0 [expr {round(($bump_y - $pad_half) * $dbu)}]
        set y1 [expr {round(($bump_y + $pad_half) * $dbu)}]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
                    continue
                }
                if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1 || [$wire yMax] <= $y1 || [$wire yMin] >= $y0} {
                    continue
                }
                set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
                foreach offset [list [expr {-0.75 * $pad_half}] 0.0 [expr {0.75 * $pad_half}]] {
                    dict lappend sources $net_name [list $strap_x [expr {$bump_y + $offset}]]
                }
            }
        }
    }
}
set file [open $report_dir/power_sources.toml w]
puts $file "# Bump feed points of the top's grid, written by flow/top/pdn.tcl."
puts $file "# make power-sources-top copies this file to signoff/ibwt_top.power.toml."
puts $file "\[power\]"
dict for {net_name points} $sources {
    set items {}
    foreach point $points {
        lappend items [format {["M9", %.3f, %.3f]} {*}$point]
    }
    puts $file "sources.$net_name = \[[join $items {, }]\]"
    puts "Bump feed points on $net_name: [llength $points]"
}
close $file

save_stage 2_pdn
