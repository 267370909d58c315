# Floorplan of the rectangular derivative: the outline, lanes, output buffers,
# pins and taps

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/setup.tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_top_views
read_lef $lane_lef
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_checked_sdc $::env(FLOW_SDC)
set_kit_parasitics
check_constrained 1_synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Outline from the lane
# The lanes stand as in the L's west leg: two rows of two, the lane edge margin
# to the die, the pair gap between the lanes of a row and the band between the
# rows. The die is as high as that block, and its width is the largest whole
# number of sites that keeps the area within the site's limit. What the lanes
# leave of the width is the strip east of them.
set lane_master [[ord::get_db] findMaster ibwt_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set edge_x [snap_up $lane_edge $site_width]
set edge_y [snap_up $lane_edge $row_height]
set pair_gap [expr {[snap_up [expr {$lane_width + $lane_pair_gap}] $site_width] - $lane_width}]
set band [expr {[snap_up [expr {$lane_height + $band_height}] $row_height] - $lane_height}]
set leg_width [expr {2 * $edge_x + 2 * $lane_width + $pair_gap}]
set die_height [expr {2 * $edge_y + 2 * $lane_height + $band}]
set die_width [snap_down [expr {$die_area_limit / $die_height}] $site_width]
set strip_width [expr {$die_width - $leg_width}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "Outline: lane %.3f x %.3f um, die %.3f x %.3f um (%.1f um2, aspect %.3f), band %.3f um, strip %.3f um" \
    $lane_width $lane_height $die_width $die_height [expr {$die_width * $die_height}] $aspect $band $strip_width]
if {$die_width * $die_height > $die_area_limit} {
    fail_flow "the die takes [expr {$die_width * $die_height}] um2, over $die_area_limit"
}
if {$aspect > $aspect_limit} {
    fail_flow "the die's aspect $aspect is over $aspect_limit"
}
if {$strip_width <= 0} {
    fail_flow "the lanes leave no strip ([format %.3f $strip_width] um)"
}

# Die and core
# The core stays a few rows inside every edge, because the rails on the edge
# itself get no vias to the straps.
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [snap_up $margin_y $site_width]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Lanes and output buffers
source [file dirname [info script]]/../top/macro_track.tcl
source [file dirname [info script]]/../top/lanes.tcl
source [file dirname [info script]]/macros.tcl
check_macros

# Pins
source [file dirname [info script]]/pins.tcl

# Taps
# Row pieces narrower or lower than the minimum, such as those in the lane
# channels and in the margins along the die edge, are dropped, so that the
# channels stay free for wires and every kept piece has taps.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_min_width \
    -row_min_height $row_min_height

# Settings for the floorplan check
set settings [open $report_dir/settings.json w]
puts $settings [format {{"level": "rect", "signal_layers": "%s", "clock_layers": "%s", "pin_layers": "%s %s", "die_width": %.3f, "die_height": %.3f, "die_area_limit": %.1f, "aspect_limit": %.2f, "band_y0": %.3f, "band_y1": %.3f, "strip_x0": %.3f}} \
    $signal_layers $clock_layers $pin_layer_horizontal $pin_layer_vertical $die_width $die_height \
    $die_area_limit $aspect_limit [expr {$edge_y + $lane_height}] [expr {$edge_y + $lane_height + $band}] $leg_width]
close $settings

save_stage 1_floorplan
