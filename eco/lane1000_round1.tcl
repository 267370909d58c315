# Lane, 1 GHz ECO round 1: Vt swaps and sizing on the failing paths
#
# The paths read at 1,000 ps (runs/eco_1000.rst) fail by up to 51 ps, are
# made almost wholly of RVT cells, and run between cells that sit close
# together: they lack speed in their cells, not in their wires. This round
# swaps the cells of the failing paths to LVT and sizes them up where that
# gains more, with SLVT kept out, since an LVT cell leaks far less than an
# SLVT one. It inserts no buffer for setup. The repair aims at 20 ps of setup
# slack, since routing the changed nets again took 6 ps off the repair's own
# figure in a first try at 10 ps. Hold is repaired to 10 ps, below the 14.9 ps
# worst hold slack of the start, and only if a faster cell took an endpoint
# below that: the base's 20 ps margin, tried first, put 1,244 hold buffers on
# endpoints that the start already held above 14.9 ps, and the repair pads
# endpoints that meet hold narrowly whenever it runs.

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/lane/setup.tcl
source [file dirname [info script]]/rounds.tcl

set round round1
eco_round_read $::env(ECO_START)
puts "Before lane round 1 at $::env(CLK_CORE_PERIOD) ps:"
set needs [eco_needs [eco_round_report before]]

set repair {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    repair_timing -setup -setup_margin 20 -sequence vt_swap,sizeup \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_buffering
    eco_repair_hold_if_needed 10
}
set changed [eco_round_apply $repair $fill_cells]
eco_round_extract
puts "After lane round 1:"
set needs [eco_needs [eco_round_report after]]
eco_round_save $round [concat TAPCELL_ASAP7_75t_R $fill_cells]
if {[llength $needs]} {
    puts "Lane round 1 leaves misses: $needs"
}
