# Route hook of the top: the router's own steps in the top's route stage
#
# flow/top/route.tcl sources this file through FLOW_ROUTE_HOOK and calls the two
# procedures below at the points where the base flow ran these steps inline, in
# the same order and with the same arguments, so the routed top is unchanged.

# Setup and hold repair on the extracted wires of the routed design.
# $rules is the extraction rule file that the repair re-extracts with.
proc route_hook_repair_extracted {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Number of wiring faults (opens and dangling wires) that the router's own
# check finds on the filled design.
proc route_hook_wiring_faults {} {
    return [check_wiring]
}
