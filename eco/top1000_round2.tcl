# Top, 1 GHz ECO round 2: SLVT on the paths that round 1 left short
#
# After round 1 the paths still short of the 20 ps aim (runs/eco_1000.rst)
# are LVT already: the increment chains of the two 32-bit event counters in
# the register block (u_pages_out and u_error_pages, 24 to 27 stages of OR
# gates within 15 um, down to -75.4 ps), and the input port paths of in_tvalid
# into the distributor and of out_tready into the pages-out counter (-17.6
# and -3.2 ps). Neither sizing nor a buffer shortens a chain of small gates
# that sit side by side, so this round swaps the cells of these paths to
# SLVT, at their own footprint, and nothing else. Hold is repaired to 5 ps only
# if a swap took an endpoint below that.

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/top/setup.tcl
source [file dirname [info script]]/rounds.tcl

set round round2
eco_round_read $::env(ECO_START)
puts "Before top round 2 at $::env(CLK_CORE_PERIOD) ps:"
set needs [eco_needs [eco_round_report before]]

set repair {
    eco_swap_vt_on_paths SL 20 10
    eco_repair_hold_if_needed 5
}
set changed [eco_round_apply $repair $filler_cells]
eco_round_extract
puts "After top round 2:"
set needs [eco_needs [eco_round_report after]]
eco_round_save $round $physical_cells
if {[llength $needs]} {
    puts "Top round 2 leaves misses: $needs"
}
