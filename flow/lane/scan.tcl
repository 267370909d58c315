# Lane scan flops

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

read_kit_views
load_stage 2_pdn

swap_scan_flops scan_en
check_supplies

save_stage 3_scan
