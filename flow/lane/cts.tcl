# Lane clock tree, then timing repair at the slow and fast corners

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/timing.tcl
source [file dirname [info script]]/setup.tcl

read_kit_corners
load_stage 4_place
read_checked_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock tree
# The memory clock pins stay sinks of the tree. The builder gives each its own
# leaf buffer at the depth of the flops, so the memories are clocked with the
# registers around them, not from a tree of their own ahead of them.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew

# Port budgets after the tree
# The constraints are read again once the tree stands, so that the port delays
# count from the mean clock arrival at the flops.
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_corners 5_cts_built

# Shift paths
# The functional constraints hold scan_en low, which leaves the scan links untimed.
# The case is lifted for the repair, so that hold is mended on every link too.
unset_case_analysis [get_ports scan_en]

# Timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# Checks and reports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_constrained 5_cts
check_macros
check_supplies
report_corners 5_cts
report_clock_latency -corner slow > $report_dir/5_cts.slow.latency.txt
report_clock_latency -corner fast > $report_dir/5_cts.fast.latency.txt

save_stage 5_cts
