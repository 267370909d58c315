# Lane, 1 GHz ECO round 2: SLVT on the paths that round 1 left short
#
# After round 1 every cell of the worst paths is LVT, and what is left short of
# the 20 ps aim are the write paths from the chaser's pointer to the banks'
# address pins (runs/eco_1000.rst). Their last stages are cells that could not
# grow in place: a larger cell would have had to move. An SLVT cell has the
# footprint of its LVT twin, so this round swaps the cells of those paths to
# SLVT, and nothing else: no sizing and no buffers for setup. Hold is repaired
# to the same 10 ps as in round 1, and only if a swap takes an endpoint below.

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/lane/setup.tcl
source [file dirname [info script]]/rounds.tcl

set round round2
eco_round_read $::env(ECO_START)
puts "Before lane round 2 at $::env(CLK_CORE_PERIOD) ps:"
set needs [eco_needs [eco_round_report before]]

set repair {
    repair_timing -setup -setup_margin 20 -sequence vt_swap \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_buffering
    eco_repair_hold_if_needed 10
}
set changed [eco_round_apply $repair $fill_cells]
eco_round_extract
puts "After lane round 2:"
set needs [eco_needs [eco_round_report after]]
eco_round_save $round [concat TAPCELL_ASAP7_75t_R $fill_cells]
if {[llength $needs]} {
    puts "Lane round 2 leaves misses: $needs"
}
