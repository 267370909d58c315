# Output buffer placement in the strip
# The L's single row of four buffer pairs is about 214 um long and does not fit
# the strip, so the pairs stand in two rows of two. The two buffers of a lane
# face each other across one pin channel (the macro's pins are on its west
# edge, so the even one is mirrored). The north row holds the pairs of the north
# lanes and the south row those of the south lanes, the west lane's pair to the
# west in each, so each lane's output words leave the band's east end and turn
# straight into its own pair's channel. Both rows stand buffer_band_gap off the
# band, and the region between them, at the band's level, holds the reorder and
# the streamer, which reads all eight buffers, with the output pins east of it.
# The east pair is flush with the core's east edge, the west pair stands off the
# lanes by the lane edge margin, and the rest of the strip lies between the
# pairs.
set buffer_master [[ord::get_db] findMaster fakeram_256x128]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set pin_channel [snap_up $buffer_pin_channel $site_width]
set pair_width [expr {2 * $buffer_width + $pin_channel}]
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set lane_east [expr {$edge_x + 2 * $lane_width + $pair_gap}]
set west_pair_x [expr {$lane_east + $edge_x}]
set east_pair_x [expr {$core_x1 - $pair_width}]
set pair_space [expr {$east_pair_x - $west_pair_x - $pair_width}]
if {$pair_space < 0} {
    fail_flow [format "the two pairs of a row need %.3f um more of the strip" [expr {-$pair_space}]]
}
set band_y0 [expr {$edge_y + $lane_height}]
set band_y1 [expr {$band_y0 + $band}]
set row_ys [list [snap_up [expr {$band_y1 + $buffer_band_gap}] $row_height] \
    [snap_down [expr {$band_y0 - $buffer_band_gap - $buffer_height}] $row_height]]
puts [format "Buffers: pair %.3f um wide, pairs at x %.3f and %.3f (space %.3f um), rows at y %.3f and %.3f" \
    $pair_width $west_pair_x $east_pair_x $pair_space {*}$row_ys]

# Position in the row, on whole sites from the core's west edge
proc site_x {x} {
    global core_x0 site_width
    expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}
}

set buffers_placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^u_out_buf_([0-7])[./]u_macro$} $name -> index] || $index in $buffers_placed} {
        fail_flow "unexpected output buffer $name"
    }
    # Buffers 2L and 2L+1 belong to lane L: lanes 0 and 1 north, 2 and 3 south
    set lane [expr {$index / 2}]
    set y [lindex $row_ys [expr {$lane / 2}]]
    set x [expr {$lane % 2 ? $east_pair_x : $west_pair_x}]
    set orient MY
    if {$index % 2} {
        set x [expr {$x + $buffer_width + $pin_channel}]
        set orient R0
    }
    if {$index % 2 && $lane % 2} {
        set x [expr {$core_x1 - $buffer_width}]
    }
    place_on_track $name [site_x $x] $y $orient
    $inst setPlacementStatus FIRM
    lappend buffers_placed $index
}
if {[llength $buffers_placed] != 8} {
    fail_flow "found [llength $buffers_placed] output buffers, expected 8"
}
