# Synthesis of one level with gatesyn (run by tools/flow.mk)

# Arguments
set options [dict create -blackbox {} -dont_use {} -resets {} -threads 4 -parameters {}]
foreach {name value} $argv {
    if {![string match -* $name]} { error "synth.tcl: expected an option, got '$name'" }
    dict set options $name $value
}
foreach name {-top -sources -libs -sdc -out} {
    if {![dict exists $options $name]} { error "synth.tcl: $name is required" }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out $out/stages

set_thread_count [dict get $options -threads]

# Libraries
# The first file sets the time unit (ps), so the memory views, in ns, come last.
foreach lib [dict get $options -libs] {
    read_liberty $lib
}
set_dont_use [dict get $options -dont_use]

# Sources
foreach box [dict get $options -blackbox] {
    read_rtl -blackbox $box
}
foreach {name value} [dict get $options -parameters] {
    read_rtl -parameter $name=$value
}
read_rtl -top $top {*}[dict get $options -sources]

# Resets
if {[llength [dict get $options -resets]]} {
    set_reset_inputs [dict get $options -resets]
}

# Register policy
# Registers keep their names and are not merged even where they are equal or constant
# from reset, because the sign-off RTL comparison pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
