ECO 2: STOP_ON_ERROR (in progress)
==================================

ECO 2 adds CTRL bit 1, STOP_ON_ERROR, to the 850 MHz spare-cell top as a
metal-only change: with the bit set, a flagged page clears ENGINE_EN when its
order entry is pushed, and no header after it is taken until ENGINE_EN is
written 1 again (*Fluorite-IBWT port and register specification*, sections
"Stop on error" and "Requests that meet"). This record covers the parts done
so far. The layout change is not yet made.

Function
--------

The RTL change is ``eco/stop_on_error_rtl.patch``, applied after ECO 1's
patch to copies under ``build/eco2/src``. The register block holds the bit and
an armed copy one cycle later, and clears ENGINE_EN on a flagged push while
armed, ahead of any CTRL write in that cycle. The distributor blocks the start
of a new page in two cycles: the stopping page's last cycle, decided from its
state and header error flag, and the push cycle, decided from its own armed
copy of the bit. From the next cycle ENGINE_EN is low. Synthesis of the
patched top gives 7,503 cells and 1,976 registers, against 7,410 and 1,973
for ECO 1. The new registers are ``u_regs.stop_on_error``,
``u_regs.stop_armed`` and ``u_dist.stop_armed``.

The reference model's 850 MHz ECO 2 revision predicts the bit, the stop and
the reads (37 tests pass; a model that took the bit after the write failed
two). The bench patch checks the bit inside the twelve runs, on the ports and
registers only, and passes them all in the sign-off's bench check
(``make bench-top-eco2``, 16 of 16 items).

Hand mutants
------------

``make eco2-mutants`` runs each mutant through all twelve runs. Every caught
mutant names the first BENCH FAIL line, for example:

::

    no stop in the push cycle: caught by test_framing test_enables test_registers;
      first test_framing: BENCH FAIL short page with STOP_ON_ERROR: the header behind the stopping page was taken

=======  ===========================================================
result   mutants
=======  ===========================================================
caught   14: the ECO 1 register block, no armed delay, the stop losing
         to the ENGINE_EN write, the stop left out of ENGINE_EN's
         enable, good pages stopping, the bit not reset, the bit from
         ``request_data[2]``, the read in ERROR, the read without the
         word-0 AND, no stop in the last cycle, no stop in the push
         cycle, the last cycle without PAD, the last cycle without the
         header error, the push cycle with the bit in place of its
         armed copy
equal    2, argued and not proved: the stop not qualified by the core
         reset (the reset lasts 16 cycles and sets ENGINE_EN again),
         and a stop held while ENGINE_EN is low (``can_start`` already
         needs ENGINE_EN)
missed   1: a stop in the push cycle of every page. With the bit set it
         delays ``in_tready`` by one cycle after a good page when no
         header is offered in the cycle after its last beat. The bench
         does not yet check ``in_tready``'s timing there.
=======  ===========================================================

Layout trials
-------------

Two trials of the change ran on the routed spare top from a script that takes
only spare cells, moves none and routes only the touched nets. Neither is
committed.

The first, on the RTL's earlier form with a window flop set from the flags'
next values, used 33 spares and routed 62 nets again with no marker, but
missed setup by 410 ps on ``in_tvalid`` to ``u_dist.in_tready``: the flags'
next values come from the input port, and five spare gates on long wires
followed them. The RTL was changed so that the distributor's stop comes from
registers only. The bench, the model and the mutants were run again on it.

The second, on the present RTL, used 35 spares (two stop flops beside the
register block and one armed copy beside the distributor, stitched into the
chains) and routed 66 nets again with no marker. It missed setup by 288 ps
from the STOP_ON_ERROR flop to ``in_tready``, missed shift hold by 38 ps, and
left 16 slew misses. The distributor's logic is spread 130 um along the band,
from the state flops to the flags, and the script took spares by distance to
one point, so single spare gates drove long wires and the tapped state flops'
nets went over the slew limit. The next version takes each gate beside its
inputs and carries the long nets through spare buffers.

What is open
------------

The layout change, its equivalence (with the unchanged spare top shown to
fail), frozen check on the base layers, timing at both corners in both modes at
the top and flat, scan shift, power, IR drop, pictures and sign-off, and the
bench check that would catch the surviving mutant.
