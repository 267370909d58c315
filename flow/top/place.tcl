# Top placement at the slow corner

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

read_top_views
load_stage 3_scan
read_checked_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Global placement
# The top's cells take only a few percent of the free rows, so the density sets
# how tightly each unit gathers round the lane pins and buffers it serves. Below
# about one half the streamer spreads less along the notch edge, where out_tready
# enables its registers.
global_placement -timing_driven -density $place_density

# Scan chains by location
source [file dirname [info script]]/chains.tcl
check_constrained 4_stitched

# Port buffers
# Every port that switches gets a buffer of its own. The test inputs, which case
# analysis holds constant, keep the buffer tree that synthesis gave them.
buffer_ports -inputs -outputs

# Timing repair removes buffers that it finds redundant, and in an earlier run it
# took out_tready's, so the buffer of each port is kept from it.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Electrical and timing repair, legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose

# Checks and reports
estimate_parasitics -placement
check_constrained 4_place
check_macros
check_supplies
set figures [report_stage 4_place]

# Utilization of the free rows
# The core box counts the notch and the lanes, so the share that matters at the top
# is that of the cells in the rows left between the lanes and buffers.
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "Top cells and taps: %.1f um2 in %.1f um2 of rows (%.2f%%)" \
    [expr {[dict get $figures cell_area] + [dict get $figures tap_area]}] $row_area \
    [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures tap_area]) / $row_area}]]

save_stage 4_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $db_dir/4_place.v
