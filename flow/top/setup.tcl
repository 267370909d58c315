# Top-level settings

# Lane abstract
# The top is placed against the lane's own LEF and slow-corner Liberty.
set lane_lef build/lane/views/ibwt_lane.lef
set lane_lib build/lane/views/ibwt_lane_slow.lib
if {[info exists ::env(FLOW_LANE_LEF)]} {
    set lane_lef $::env(FLOW_LANE_LEF)
}
if {[info exists ::env(FLOW_LANE_LIB)]} {
    set lane_lib $::env(FLOW_LANE_LIB)
}

# Floorplan
set lane_edge 5.0
set lane_pair_gap 10.0
set band_height 57.0
set notch_width_share 0.40
set notch_height_share 0.45
set core_margin_rows 4
set buffer_pin_channel 20.0
set row_halo 2.0
set row_min_width 14.0
set row_min_height 5.0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set output_pin_tracks 12

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set bump_pitch 25.0
set bump_pad 16.0

# Scan
set scan_chains 8
set scan_band 10.8
# West pair first, so that the chains end in lane 3, next to the scan pins
set scan_lane_order {u_lane2 u_lane0 u_lane1 u_lane3}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_buffer_cell BUFx4_ASAP7_75t_R

# Placement
set place_density 0.45

proc read_top_views {} {
    foreach path [list $::lane_lef $::lane_lib] {
        if {![file exists $path]} {
            fail_flow "lane view $path is missing"
        }
    }
    read_kit_liberty slow
    read_liberty $::lane_lib
}
