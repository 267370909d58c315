# Pin placement of the rectangular derivative

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Input stream on the west edge, level with the band, as in the L
set_io_pin_constraint -pin_names [ports_matching {in_*}] -region left:$band_y0-$band_y1

# Register port, clocks, resets and test on the south edge under the strip
# The clocks and resets enter just east of the lanes, where the L has them,
# which is the nearest point of that edge to the lanes and the band. The register
# port and the test pins take the rest of the strip's south edge.
set south_x0 [expr {$leg_width + $lane_edge}]
set_io_pin_constraint -pin_names [ports_matching {clk_* rst_*}] -region bottom:$south_x0-[expr {$south_x0 + 10}]
set_io_pin_constraint -pin_names [ports_matching {reg_* scan_* test_mode}] \
    -region bottom:$south_x0-[expr {$die_width - $lane_edge}]

# Output stream on the east edge, beside the streamer
# The pins stand on the horizontal pin layer's tracks, east_pin_tracks apart and
# centred on the band, so that they lie between the two buffer rows. The four
# control pins go in the middle of the data pins, because out_tready enables
# every output register.
set output_data [ports_matching {out_tdata*}]
set output_ports [concat [lrange $output_data 0 63] \
    [ports_matching {out_tvalid out_tlast out_tuser out_tready}] [lrange $output_data 64 end]]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]]
set track_ys [$tracks getGridY]
set track_origin [lindex $track_ys 0]
set track_step [expr {[lindex $track_ys 1] - $track_origin}]
set output_step [expr {$east_pin_tracks * $track_step}]
set span [expr {([llength $output_ports] - 1) * $output_step}]
set first_track [expr {round((($band_y0 + $band_y1) / 2.0 * $dbu - $span / 2.0 - $track_origin) / $track_step)}]
set y [expr {$track_origin + $first_track * $track_step}]
set span_y0 [expr {double($y) / $dbu}]
set span_y1 [expr {double($y + $span) / $dbu}]
if {$span_y0 < [lindex $row_ys 1] + $buffer_height || $span_y1 > [lindex $row_ys 0]} {
    fail_flow [format "the output pins at y %.3f to %.3f reach past the buffer rows" $span_y0 $span_y1]
}
puts [format "Output pins: %d on the east edge at y %.3f to %.3f, %.3f um apart" \
    [llength $output_ports] $span_y0 $span_y1 [expr {double($output_step) / $dbu}]]
foreach name $output_ports {
    place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size {0.192 0.024} \
        -location [list [expr {$die_width - 0.096}] [expr {double($y) / $dbu}]]
    set y [expr {$y + $output_step}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
