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
set lane_fast_lib build/lane/views/ibwt_lane_fast.lib
if {[info exists ::env(FLOW_LANE_FAST_LIB)]} {
    set lane_fast_lib $::env(FLOW_LANE_FAST_LIB)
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
# Global routing keeps a share of every signal layer free for the detailed router.
# The clock runs on the two thick layers under the grid, because its trunk has to
# cross the band to the far lane pins, and there it came 60 ps earlier than on M4
# to M7.
set signal_layers M2-M7
set clock_layers M6-M7
set clock_estimate_layer M6
set route_adjustment 0.25
set route_setup_allowance 25
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_cells [concat TAPCELL_ASAP7_75t_R $filler_cells]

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

# Clock tree and repair
# Tree buffers at most 120 um apart bring the far lane pins in about 80 ps sooner
# than the builder's own spacing, and the whole tree with them.
set clock_max_skew 20
set clock_sink_cluster 24
set clock_buffer_distance 120
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_match_tolerance 25
set clock_reg_lead 100
set clock_max_delay_stages 60
set hold_margin 5
set setup_margin 10

# Modes and corners after the tree
# Each mode is timed at the slow and the fast corner, so that repairs see
# setup and hold of both modes at once. The lane's view of each corner goes with
# that corner's cells.
proc read_top_scene_views {} {
    foreach path [list $::lane_lef $::lane_lib $::lane_fast_lib] {
        if {![file exists $path]} {
            fail_flow "lane view $path is missing"
        }
    }
    set ::scene_libs(slow) [concat $::env(FLOW_SLOW_LIBS) [list $::lane_lib]]
    set ::scene_libs(fast) [concat $::env(FLOW_FAST_LIBS) [list $::lane_fast_lib]]
    foreach lib [lsort -unique [concat $::scene_libs(slow) $::scene_libs(fast)]] {
        read_liberty $lib
    }
}

proc read_top_modes {} {
    foreach mode {func shift} {
        set_mode $mode
        read_checked_sdc constraints/ibwt_top.$mode.sdc
    }
    set_mode func
}

proc define_top_scenes {} {
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty $::scene_libs($corner)
        }
    }
    set_mode func
}
