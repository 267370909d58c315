# Lane placement
# Lanes 0 and 1 sit north of the band with their pins facing south. Lanes 2 and 3
# sit south of it, mirrored about the x axis so that their pins face north.
set lane_columns [list $edge_x [expr {$edge_x + $lane_width + $pair_gap}]]
set lane_rows [list [expr {$edge_y + $lane_height + $band}] $edge_y]
set lane_orients {R0 MX}

set lanes_placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ibwt_lane"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^u_lane([0-3])$} $name -> index] || $index in $lanes_placed} {
        fail_flow "unexpected lane instance $name"
    }
    set x [lindex $lane_columns [expr {$index % 2}]]
    set y [lindex $lane_rows [expr {$index / 2}]]
    place_on_track $name $x $y [lindex $lane_orients [expr {$index / 2}]]
    $inst setPlacementStatus FIRM
    lappend lanes_placed $index
}
if {[llength $lanes_placed] != 4} {
    fail_flow "found [llength $lanes_placed] lanes, expected 4"
}
