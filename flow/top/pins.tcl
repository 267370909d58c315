# Pin placement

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

# Input stream on the west edge, level with the band
set band_y0 [expr {$edge_y + $lane_height}]
set_io_pin_constraint -pin_names [ports_matching {in_*}] \
    -region left:$band_y0-[expr {$band_y0 + $band}]

# Register port, clocks, resets and test on the south edge under the notch
# The clocks and resets enter at the inner corner, which is the nearest point of
# that edge to the lanes and the band.
set south_x0 [expr {$leg_width + $lane_edge}]
set_io_pin_constraint -pin_names [ports_matching {clk_* rst_*}] -region bottom:$south_x0-[expr {$south_x0 + 10}]
set_io_pin_constraint -pin_names [ports_matching {reg_* scan_* test_mode}] \
    -region bottom:$south_x0-[expr {$die_width - $lane_edge}]

# Output stream on the notch's south edge
# place_pins uses the outer edges only, so these pins are set one by one on the
# vertical pin layer's tracks, centred on the edge. The four control pins go in the
# middle of the data pins, because out_tready enables every output register.
set output_data [ports_matching {out_tdata*}]
set output_ports [concat [lrange $output_data 0 63] \
    [ports_matching {out_tvalid out_tlast out_tuser out_tready}] [lrange $output_data 64 end]]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]]
set track_xs [$tracks getGridX]
set track_origin [lindex $track_xs 0]
set track_step [expr {[lindex $track_xs 1] - $track_origin}]
set output_step [expr {$output_pin_tracks * $track_step}]
set span [expr {([llength $output_ports] - 1) * $output_step}]
set first_track [expr {round((($leg_width + $die_width) / 2.0 * $dbu - $span / 2.0 - $track_origin) / $track_step)}]
set x [expr {$track_origin + $first_track * $track_step}]
# The router takes the notch for a wide obstruction, so each pin ends 96 nm short
# of the notch edge, which is the M5 spacing to wide metal with a margin.
set pin_length 0.096
set notch_clearance 0.096
foreach name $output_ports {
    place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list 0.024 $pin_length] \
        -location [list [expr {double($x) / $dbu}] [expr {$notch_y - $notch_clearance - $pin_length / 2}]]
    set x [expr {$x + $output_step}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
