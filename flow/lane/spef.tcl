# Lane parasitics for the top and for flat timing

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

read_kit_views
load_stage final

set view_dir $build_dir/views
file mkdir $view_dir

# The kit has one set of RC rules, so one extraction serves every corner. Each
# corner still gets its own file, because the timing runs read them by corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $view_dir/${design}_$corner.spef
}
