# Lane placement at the slow corner

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/chains.tcl
source [file dirname [info script]]/setup.tcl

read_kit_views
load_stage 3_scan
read_checked_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains by location
stitch_scan_chains $scan_chains $scan_band
report_scan_chains $scan_chains $report_dir/4_stitched.chains.txt *first_stage*
check_constrained 4_stitched

# Port buffers
# Every port that switches gets a buffer of its own. buffer_ports passes over the
# test inputs, which case analysis holds constant, so they are buffered by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# Checks and reports
estimate_parasitics -placement
check_constrained 4_place
check_macros
check_supplies
report_stage 4_place
report_scan_chains $scan_chains $report_dir/4_place.chains.txt *first_stage*

save_stage 4_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $db_dir/4_place.v
