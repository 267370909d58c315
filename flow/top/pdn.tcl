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

# Core grid
# Rails and M5/M6 straps feed the top's own cells. M7 runs over everything and
# drops onto the lanes' M6 straps. M8 and M9 carry the supply from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.88 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 25.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 25.0 -offset 4.0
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
