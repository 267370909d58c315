# Top, 1 GHz ECO round 1: LVT on the failing paths
#
# Read at 1,000 ps against the lane's 1 GHz views (runs/eco_1000.rst), the
# top fails on three kinds of path. The core reset register's paths to the
# lane enables in the register block (down to -100.8 ps) run through RVT
# cells: the reset's fanout tree and a chain of twelve RVT hold buffers in
# front of each enable, which has 124 ps or more of hold slack at the fast
# corner. The increment chains of the two 32-bit event counters (down to
# -75.7 ps) and the input port paths into the distributor (in_tvalid to
# in_tready, -36.6 ps) are LVT already, but for one or two RVT cells each.
# This round swaps to LVT every RVT cell on the paths under the 20 ps aim, at
# its own footprint, so that no cell moves; the paths that are LVT already
# are left for round 2, which takes SLVT. The repair's own sizing was tried
# first and stopped after 13 cells, its cost model weighing the gains against
# area. No buffer is inserted for setup. Hold is repaired to 5 ps, below the
# 8.0 ps worst hold slack of the start (the register port input reg_addr[5]),
# and only if a swap took an endpoint below that.

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/top/setup.tcl
source [file dirname [info script]]/rounds.tcl

set round round1
eco_round_read $::env(ECO_START)
puts "Before top round 1 at $::env(CLK_CORE_PERIOD) ps:"
set needs [eco_needs [eco_round_report before]]

set repair {
    eco_swap_vt_on_paths L 20 10
    eco_repair_hold_if_needed 5
}
set changed [eco_round_apply $repair $filler_cells]
eco_round_extract
puts "After top round 1:"
set needs [eco_needs [eco_round_report after]]
eco_round_save $round $physical_cells
if {[llength $needs]} {
    puts "Top round 1 leaves misses: $needs"
}
