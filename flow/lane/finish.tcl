# Lane fill, final database, DEF and netlist

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/chains.tcl
source [file dirname [info script]]/setup.tcl

read_kit_views
load_stage 7_route

# Fill
# Every row is filled, because the layout checks want continuous wells and rails.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Chain lengths and parities of the final netlist, for the scan shift simulation
report_scan_chains $scan_chains $report_dir/final.chains.txt *first_stage*

# Final views
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $db_dir/final.v
