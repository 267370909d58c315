# Top clock tree and timing repair on the built tree

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/figures.tcl

read_top_scene_views
load_stage 4_place
read_top_modes
define_top_scenes
set_kit_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree
# The lanes are sinks with the insertion delay of their own timing view, so their
# pins are reached that much earlier than the top's registers. The output buffers
# stay on the clk_core net and are balanced with the registers around them. Taken
# off the net and hung on the nearest leaf afterwards, the four eastern buffers
# were clocked up to 180 ps after the registers, because no leaf lay near them.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster \
    -distance_between_buffers $clock_buffer_distance

# clk_reg tree matched to the clk_core tree
# Both clocks come from the tester clock while the chains shift, so the shift mode
# times the functional paths between the domains too. A clk_reg tree far earlier
# than the clk_core tree would have hold repair pad every crossing with the
# difference, and the padding then breaks the crossings' functional bound. A
# chain of buffers at the clk_reg port delays that whole tree instead. It aims a
# little before the clk_core registers (clock_reg_lead), the value with which
# the first pass met hold in both modes.
set port_bterm [$block findBTerm clk_reg]
set port_box [$port_bterm getBBox]
set chain_x [$port_box xCenter]
set chain_y [expr {[$port_box yMax] + 3 * $dbu}]
set chain_master [[ord::get_db] findMaster $clock_delay_buffer]
set chain {}
proc register_mean {clock} {
    estimate_parasitics -placement
    set values [dict get [clock_arrivals $clock] registers]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc add_chain_buffer {} {
    global block chain chain_master chain_x chain_y port_bterm
    set port_net [$port_bterm getNet]
    set name clk_reg_delay_[llength $chain]
    set buffer [odb::dbInst_create $block $chain_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $chain_x $chain_y
    $buffer setPlacementStatus PLACED
    lappend chain $name
}
proc remove_chain_buffer {} {
    global block chain port_bterm
    set port_net [$port_bterm getNet]
    set buffer [$block findInst [lindex $chain end]]
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbNet_destroy $net
    set chain [lrange $chain 0 end-1]
}

# The second buffer gives the delay of a stage, since the first also eases the
# port's own load.
set aim [expr {[register_mean clk_core] - $clock_reg_lead}]
set reg_mean [register_mean clk_reg]
puts [format "Register clock arrival before matching: clk_reg %.1f ps, aim %.1f ps" $reg_mean $aim]
if {$aim > $reg_mean + $clock_match_tolerance} {
    add_chain_buffer
    set first_mean [register_mean clk_reg]
    add_chain_buffer
    set reg_mean [register_mean clk_reg]
    set stage_delay [expr {$reg_mean - $first_mean}]
    set stages [expr {int(round(($aim - $reg_mean) / $stage_delay))}]
    for {set index 0} {$index < $stages && [llength $chain] < $clock_max_delay_stages} {incr index} {
        add_chain_buffer
    }
    set reg_mean [register_mean clk_reg]
    while {$reg_mean > $aim && [llength $chain] > 2} {
        remove_chain_buffer
        set reg_mean [register_mean clk_reg]
    }
    while {$reg_mean < $aim && [llength $chain] < $clock_max_delay_stages} {
        add_chain_buffer
        set reg_mean [register_mean clk_reg]
    }

    # One stage fewer where that comes nearer
    set over [expr {$reg_mean - $aim}]
    remove_chain_buffer
    set reg_mean [register_mean clk_reg]
    if {$aim - $reg_mean > $over} {
        add_chain_buffer
        set reg_mean [register_mean clk_reg]
    }
}
puts [format "Register clock arrival after %d delay buffers: clk_reg %.1f ps, aim %.1f ps" \
    [llength $chain] $reg_mean $aim]
if {abs($aim - $reg_mean) > $clock_match_tolerance} {
    fail_flow "clk_reg tree arrives [expr {$reg_mean - $aim}] ps from its aim"
}
global_connect
detailed_placement
if {[llength $chain]} {
    set_dont_touch [get_cells $chain]
}

# Constraints on the built tree
# The port delays count from the mean clock arrival at the registers, which the
# constraints find once the tree is marked built.
set ::clock_tree_built 1
read_top_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
check_constrained_tree 5_cts_tree
report_clock_arrivals 5_cts_tree
report_top_stage 5_cts_tree

# Repair at both corners of both modes, then legal placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# Checks and reports
estimate_parasitics -placement
check_constrained_tree 5_cts
check_macros
check_supplies
report_clock_arrivals 5_cts
report_clock_skew > $report_dir/5_cts.skew.txt
report_top_stage 5_cts

save_stage 5_cts
