# Output buffer placement
# The eight buffers stand in one row along the south edge of the region under the
# notch, which leaves the streamer room between them and the output pins. The two
# buffers of a lane face each other across one pin channel (the macro's pins are on
# its west edge, so the even one is mirrored), and the pairs run from lane 0 in the
# west to lane 3 in the east.
set buffer_master [[ord::get_db] findMaster fakeram_256x128]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set pin_channel [snap_up $buffer_pin_channel $site_width]
set pair_width [expr {2 * $buffer_width + $pin_channel}]
set pair_space [expr {($die_width - $leg_width - 4 * $pair_width) / 5.0}]

set buffers_placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^u_out_buf_([0-7])[./]u_macro$} $name -> index] || $index in $buffers_placed} {
        fail_flow "unexpected output buffer $name"
    }
    set x [expr {$leg_width + $pair_space + ($index / 2) * ($pair_width + $pair_space)}]
    set orient MY
    if {$index % 2} {
        set x [expr {$x + $buffer_width + $pin_channel}]
        set orient R0
    }
    set x [expr {round($x / $site_width) * $site_width}]
    place_on_track $name $x $edge_y $orient
    $inst setPlacementStatus FIRM
    lappend buffers_placed $index
}
if {[llength $buffers_placed] != 8} {
    fail_flow "found [llength $buffers_placed] output buffers, expected 8"
}
