ECO 2: STOP_ON_ERROR
====================

ECO 2 adds CTRL bit 1, STOP_ON_ERROR, to the 850 MHz spare-cell top as a
metal-only change: with the bit set, a flagged page clears ENGINE_EN when its
order entry is pushed, and no header after it is taken until ENGINE_EN is
written 1 again (*Fluorite-IBWT port and register specification*, sections
"Stop on error" and "Requests that meet"). The change is made from spare cells
of the routed spare top alone, and its database is the 850 MHz ECO 2 top.

Function
--------

The RTL change is ``eco/stop_on_error_rtl.patch``, applied after ECO 1's
patch to copies under ``build/eco2/src``. The register block holds the bit and
an armed copy one cycle later, and clears ENGINE_EN on a flagged push while
armed, ahead of any CTRL write in that cycle. The distributor blocks the start
of a new page in two cycles: the stopping page's last cycle, decided from its
state and header error flag, and the push cycle, decided from its own armed
copy of the bit. From the next cycle ENGINE_EN is low. The new registers are
``u_regs.stop_on_error``, ``u_regs.stop_armed`` and ``u_dist.stop_armed``
(1,976 registers against ECO 1's 1,973; the sign-off counts 7,491 cells in
the synthesis of the patched top).

The reference model's 850 MHz ECO 2 revision predicts the bit, the stop and
the reads (37 tests pass; a model that took the bit after the write failed
two). The bench patch checks the bit inside the twelve runs, on the ports and
registers only, and passes them all in the sign-off's bench check
(``make bench-top-eco2``, 16 of 16 items, 8.1 s of simulation for the twelve
runs). Besides the rows of the specification it sends good pages back to back
and with the next header held back 0 to 3 cycles, with the bit clear and set:
the header must be taken in the first cycle in which it is offered, and
``in_tready`` must not fall, so that the bit acts through flagged pages only.

Hand mutants
------------

``make eco2-mutants`` runs each mutant through all twelve runs (2 min 57 s,
two simulations at once). Every caught mutant names the first BENCH FAIL line,
for example:

::

    push cycle on every push: caught by test_framing; first test_framing: BENCH FAIL good page
      with STOP_ON_ERROR 1 and the next header held back 1 cycle: the header was taken 3 cycles
      after the last beat, 2 with the bit clear

=======  ===========================================================
result   mutants
=======  ===========================================================
caught   15: the ECO 1 register block, no armed delay, the stop losing
         to the ENGINE_EN write, the stop left out of ENGINE_EN's
         enable, good pages stopping, the bit not reset, the bit from
         ``request_data[2]``, the read in ERROR, the read without the
         word-0 AND, no stop in the last cycle, no stop in the push
         cycle, the last cycle without PAD, the last cycle without the
         header error, the push cycle with the bit in place of its
         armed copy, a stop in the push cycle of every page
equal    2, argued and not proved: the stop not qualified by the core
         reset (the reset lasts 16 cycles and sets ENGINE_EN again),
         and a stop held while ENGINE_EN is low (``can_start`` already
         needs ENGINE_EN)
=======  ===========================================================

The stop in the push cycle of every page survived the bench of the first
version, which did not check ``in_tready``'s timing after good pages with the
bit set. The good-page rows above were added for it, and it was then caught.

Layout change
-------------

``eco/stop_on_error.tcl`` (``make eco2-top``) works on the routed spare top.
It takes each gate from a named island beside its inputs, moves every used
input off its island's tie net onto the new net, destroys the wires of every
touched net and routes only those again, then checks that no cell was added,
removed, moved or resized. Its figures on extracted wires, before and after
(R61, in the working tree of 1cddd1a; the clean run rebuilt the same DEF):

================================  ==========  ==========
figure                            spare top   ECO 2 top
================================  ==========  ==========
func setup, slow corner           +70.6 ps    +70.7 ps
func hold, fast corner            +7.9 ps     +7.9 ps
shift setup, slow corner          +284.7 ps   +284.5 ps
shift hold, fast corner           +7.9 ps     +7.9 ps
slew, capacitance, fanout misses  0           0
================================  ==========  ==========

============  ===================  ====================================================
island        place (um)           spare cells used
============  ===================  ====================================================
017           (410, 15)            STOP_ON_ERROR flop, CTRL decode (2 AND2, NOR2), the
                                   hold-or-write AOI22, reset NOR2, inverter, read NAND2
                                   and NOR2, the read OR2 into ``core_rdata[1]``, buffer
016           (419, 18)            armed flop, write AND2, inverters, the clear's NAND2
                                   and NOR2, ENGINE_EN's AND2, the read NOR2, buffer
000, 020      (472, 37), (425, 88) one buffer each, hold of the write strobe and data
021, 012,     (415, 88), (386, 176), the stop bit westward, one buffer each
011           (316, 176)
018           (125, 181)           last-cycle term beside the state flops (INV, NOR2, AOI22)
009           (176, 176)           buffer of the last-cycle term
010           (246, 176)           armed copy flop, push-cycle term (2 AND2, 2 NOR2),
                                   AOI22 and OAI22 into the start gate, inverter, buffer
                                   of the header error flag
============  ===================  ====================================================

In all, 37 spare cells of ten islands are used, 70 spare inputs leave their
tie nets, and 70 nets are routed again with no router marker. The start gate
``_14034_`` (OR2x6, at (216, 173)) takes the inverted start enable from the
OAI22 at island 010 in place of ENGINE_EN's buffered QN net. The used spare
flops stay on their own ``clk_core`` leaves. The two register-block flops go
into chain 0 ahead of ``u_regs.error_bits[1]`` and the distributor's copy into
chain 5 ahead of ``u_dist.beat_last``, each taking the scan enable of the flop
that it precedes.

Named paths, from the script's reports (``stop_on_error.*.txt``):

=======================================================  ==========
path                                                     slack
=======================================================  ==========
STOP_ON_ERROR flop to ``u_dist.in_tready``, func setup   +205.1 ps
``in_tvalid`` to ``u_dist.in_tready``, func setup        +73.9 ps
ENGINE_EN to ``u_dist.in_tready``, func setup            +144.7 ps
core reset to ``u_regs.lane_en[0]``, func setup          +70.7 ps
``request_write`` to STOP_ON_ERROR flop, shift hold      +33.5 ps
distributor copy to ``u_dist.beat_last`` (scan), hold    +22.4 ps
worst hold through the new logic, both modes             +22.4 ps
=======================================================  ==========

Trials
~~~~~~

Three earlier trials are kept in this record for their causes.

The first, on the RTL's earlier form with a window flop set from the flags'
next values, used 33 spares and routed 62 nets again with no marker, but
missed setup by 410 ps on ``in_tvalid`` to ``u_dist.in_tready``: the flags'
next values come from the input port, and five spare gates on long wires
followed them. The RTL was changed so that the distributor's stop comes from
registers only. The bench, the model and the mutants were run again on it.

The second, on the present RTL, took spares by distance to one point. It
missed setup by 288 ps from the STOP_ON_ERROR flop to ``in_tready``, missed
shift hold by 38 ps, and left 16 slew misses. The distributor's logic is spread
130 um along the band, from the state flops at x = 132 um to the flags at 233
to 260 um, so single NOR2 and NAND2 spares drove 120 um wires (268 ps slew),
and the tapped state flops' nets went over the 320 ps slew limit. The script
now names each gate's island, carries the two long nets (the inverted stop bit
and the last-cycle term) through spare buffers, and folds the start gate's new
input into one AOI22 and one OAI22 (an OAI22 with one B input left on its tie
is an OAI21), so that the stop bit passes a single gate after its buffers.

The third met setup and slew but missed shift hold by 25 ps from
``u_reg_if.request_write`` into the STOP_ON_ERROR flop. In shift mode the
``clk_reg`` tree reaches the register interface about 100 ps before the
``clk_core`` tree reaches the register block, and the frozen design covers the
same paths with chains of hold buffers. The write strobe now goes through the
spare buffer of island 000 and the write data through those of 017 and 020,
which gives the +33.5 ps above; setup on those paths keeps over 600 ps.

Checks
------

* Equivalence (``make equiv-eco2``): the routed ECO 2 netlist is EQUIVALENT to
  the RTL patched by ECO 1 and ECO 2, with registers free, from a reset. The
  unchanged spare top against the same RTL (``make equiv-eco2-unchanged``) is
  NOT-EQUIVALENT, first at ``reg_rdata[1]``, as it must be.
* Frozen layout, in the sign-off's own check at the working tree of 1cddd1a
  (``--only`` lock, design, size, structure, equiv, rtl and frozen, all
  passing): base layers, ports, pins, pin order, outline and clock tree kept;
  0 cells added, removed, resized or moved, 71 nets rerouted (the script's 70,
  and one more that the check counts).
* Flat timing with four spare lanes (``make flat-timing-850-eco2``): func
  setup +70.7 ps and hold +7.9 ps, shift setup +291.9 ps and hold +7.9 ps; all
  four runs pass.
* Scan shift (``make scan-shift-850-eco2``): every chain shifted through the
  ECO 2 netlist. Chain 0 grew from 3,150 to 3,152 flops and keeps its true
  polarity, since both new flops invert; chain 5 grew from 3,118 to 3,119 and
  now inverts. The ten unused spare flops are off every chain and tied low.

Pictures: ``doc/images/ibwt_top_850_eco2.png`` (whole top) and
``doc/images/ibwt_top_850_eco2_band.png`` (the band from the distributor to
the register block), both from ``make picture-eco2``, with the used spares in
red and the routed wires of the 70 nets in blue.

Sign-off
--------

The ECO 2 top was signed off in ``make signoff-spare-eco2
SIGNOFF_FLAGS=--record`` on a clean clone of 1cddd1a with an empty HOME (R64,
about 61 minutes after the spare top's run released the lock), against the
spare lane's views and its report from the same run (R62):

::

    SIGNOFF OPEN ibwt_top-850-eco2 (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

The levels check waits on the spare lane, which stays OPEN on the lane's
mutant item, and has a pending row. The lock check reads N/A on a clean clone,
as in every clean run. Every other check passed:

=========================  ==================  ==================
figure                     spare top (R63)     ECO 2 top (R64)
=========================  ==================  ==================
setup slack, slow          +72.7 ps            +73.1 ps
hold slack, fast           +7.6 ps             +7.6 ps
setup and hold, shift      +288.7, +7.6 ps     +288.5, +7.6 ps
clock slew                 32.0 ps             32.0 ps
standard-cell area         1,871 um2           1,871 um2
power                      397.25 mW           397.25 mW
IR drop                    1.58%               1.58%
DRC, LVS                   clean               clean
mutants, control logic     28 of 30, 18 of 20  28 of 30, 18 of 20
lines, branches            100%, 100%          100%, 100%
=========================  ==================  ==================

The frozen check passed on base layers, ports, pins, pin order, outline and
clock tree, with no exception: 0 cells added, removed, resized or moved, and 71
nets rerouted. The equiv check passed against ``files.synth``, the synthesis
of the RTL patched by ECO 1 and ECO 2 (7,491 cells), and the rtl check against
that RTL.

Named paths in the sign-off's own timing, worst path to each endpoint:

================================================  ==========  ==========
path                                              spare top   ECO 2 top
================================================  ==========  ==========
core reset to ``u_regs.lane_en[0]``, func setup   +72.7 ps    +73.1 ps
``in_tvalid`` to ``u_dist.in_tready``, func setup +97.8 ps    +97.4 ps
core reset to ``u_regs.engine_en``, func setup    +174.0 ps   +131.1 ps
core reset to STOP_ON_ERROR flop, func setup      n/a         +338.5 ps
STOP_ON_ERROR flop to the distributor's copy      n/a         +574.7 ps
scan link into the STOP_ON_ERROR flop, setup      n/a         +958.5 ps
scan link into the STOP_ON_ERROR flop, hold (FF)  n/a         +39.0 ps
``request_write`` to the flop, shift hold (FF)    n/a         +30.1 ps
scan link into ``u_dist.beat_last``, hold (FF)    +24.0 ps    +16.7 ps
================================================  ==========  ==========

The top's worst path, core reset to ``u_regs.lane_en[0]``, was +73.5 ps in
R55 (ECO 1), +72.7 ps in the spare top and +73.1 ps after ECO 2, so the change
left it alone.

What failed or went unchecked
-----------------------------

- The ECO 2 top is not signed off: its levels check waits on the spare lane's
  open mutant item.
- The two equivalent mutants are argued, not proved.
- The three trials above are not kept as databases.
- The new logic's tightest hold is the scan link from the distributor's copy
  into ``u_dist.beat_last``, +16.7 ps at the fast corner, against +24.0 ps for
  the link that it replaced.
