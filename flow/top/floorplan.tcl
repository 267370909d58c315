# Top floorplan: the L outline, lanes, output buffers, pins and taps

source [file dirname [info script]]/../lib/setup.tcl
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

# Outline from the lane
# The west leg holds the two lane pairs, with the lane edge margin to the die, the
# pair gap between the lanes of a pair and the band between the pairs. The band
# carries the page words east to the lanes and the output words east to the reorder.
set lane_master [[ord::get_db] findMaster ibwt_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set edge_x [snap_up $lane_edge $site_width]
set edge_y [snap_up $lane_edge $row_height]
set pair_gap [expr {[snap_up [expr {$lane_width + $lane_pair_gap}] $site_width] - $lane_width}]
set band [expr {[snap_up [expr {$lane_height + $band_height}] $row_height] - $lane_height}]
set leg_width [expr {2 * $edge_x + 2 * $lane_width + $pair_gap}]
set die_height [expr {2 * $edge_y + 2 * $lane_height + $band}]

# The notch for the host DMA block is cut from the northeast corner. The west leg
# is what the notch leaves of the width.
set die_width [snap_up [expr {$leg_width / (1.0 - $notch_width_share)}] $site_width]
set notch_height [snap_up [expr {$notch_height_share * $die_height}] $row_height]
set notch_y [expr {$die_height - $notch_height}]
puts [format "Outline: lane %.3f x %.3f um, die %.3f x %.3f um, notch %.3f x %.3f um (%.1f%% x %.1f%%)" \
    $lane_width $lane_height $die_width $die_height [expr {$die_width - $leg_width}] $notch_height \
    [expr {100.0 * ($die_width - $leg_width) / $die_width}] [expr {100.0 * $notch_height / $die_height}]]

# Die and core
# The core stays a few rows inside every edge, the notch's included, because the
# rails on the edge itself get no vias to the straps.
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $leg_width $notch_y \
    $leg_width $die_height 0 $die_height]
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [snap_up $margin_y $site_width]
set core_outline [list $margin_x $margin_y \
    [expr {$die_width - $margin_x}] $margin_y \
    [expr {$die_width - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$leg_width - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$leg_width - $margin_x}] [expr {$die_height - $margin_y}] \
    $margin_x [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Lanes and output buffers
source [file dirname [info script]]/macro_track.tcl
source [file dirname [info script]]/lanes.tcl
source [file dirname [info script]]/macros.tcl
check_macros

# The core box that check_macros uses takes in the notch, so the notch is checked here.
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] > round($leg_width * $dbu) && [$box yMax] > round($notch_y * $dbu)} {
        fail_flow "[$inst getName] reaches into the notch"
    }
}

# Pins
source [file dirname [info script]]/pins.tcl

# Taps
# Row pieces narrower or lower than the minimum, such as those in the lane channels
# and in the margins along the die edge, are dropped, so that the channels stay free
# for wires and every kept piece has taps.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_min_width \
    -row_min_height $row_min_height

# Settings for the floorplan check
set settings [open $report_dir/settings.json w]
puts $settings [format {{"level": "top", "signal_layers": "%s", "clock_layers": "%s", "pin_layers": "%s %s", "die_width": %.3f, "die_height": %.3f, "notch_width": %.3f, "notch_height": %.3f}} \
    $signal_layers $clock_layers $pin_layer_horizontal $pin_layer_vertical $die_width $die_height \
    [expr {$die_width - $leg_width}] $notch_height]
close $settings

save_stage 1_floorplan
