# Top parasitics for flat timing

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

# The routed database with fill is the top's last one, and final.def is written
# from it.
read_top_views
load_stage 7_route

set view_dir $build_dir/views
file mkdir $view_dir

# The kit has one set of RC rules, so one extraction serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $view_dir/${design}_$corner.spef
}
