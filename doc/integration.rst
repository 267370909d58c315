===============================
Fluorite-IBWT integration notes
===============================

Fluorite-IBWT is delivered as one hard block, ``ibwt_top``, with an L-shaped
outline in a 638.496 x 395.280 um box. The notch at the northeast corner,
255.420 x 177.930 um, is left for the host DMA block (R10). Inside are the top
logic, eight output buffers and four copies of the hardened lane ``ibwt_lane``.
The block comes in five revisions with the same outline and pins: the base at
820 MHz, timing ECO revisions at 850 MHz and at 1 GHz, and the functional
ECO 1 revision of each of those two, which adds the FIRST_ERROR register. The ports and registers are
specified in *Fluorite-IBWT port and register specification*, and the design,
floorplan and budgets in *Fluorite-IBWT design specification*. These notes
cover what the chip around the block has to provide. The later revisions
(spare cells, ECO 2) keep the L as well; the rectangular derivative, for a
chip floorplan with the host DMA block to the east, has an outline and pin
places of its own (section "Rectangular derivative"). Measured figures and the
sign-off state of each level are recorded in ``runs/``.


Pins
====

The input stream enters on the west edge, facing the upstream decoder. The
output stream leaves on the edge of the lower leg that faces the notch. The
register port, both clocks, both resets and the test ports are on the south
edge. Pin positions come with the LEF.


Clocks
======

``clk_core`` clocks both streams and must be the clock of the stream neighbours
at the block boundary, the same divided PLL output or its phase. It runs at
820 MHz for the base revision, at 850 MHz for the first ECO revision, which
shares the upstream decoder's divided PLL output, and at 1 GHz for the faster
bin's revision. ``clk_reg`` runs at 100 MHz from the
host side and is asynchronous to ``clk_core``. The block synchronizes between
the two itself.

The stream and register ports leave a fixed share of the period to the logic
and wire outside the block (*Fluorite-IBWT design specification*, section
"Timing budgets"). For the streams that share assumes the neighbours sit next
to the pins. The clock trees inside the block are built, and their latency is
part of the Liberty models.

In scan shift both clocks run at 100 MHz. Drive them from the same test clock,
in phase, and the lockup latch at the domain boundary of chain 0 absorbs the
skew between the two trees.


Memory timing
=============

The SRAM macros come with typical-only timing views. The constraints derate
them by 10% early and late, where the cells get 5%, at every corner. All
memory timing is therefore an estimate, and so is every slack of a path that
starts or ends at a memory.


Resets and the stream neighbours
================================

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and either can
be applied alone at any time. Each is synchronized inside the block, so no
sequencing between them is needed. The shortest reset that is sure to act, and
the bounds on what the ports do around a reset, are in *Fluorite-IBWT port and
register specification*, section "Resets".

A core reset drops all pages in the block, so its neighbours must drop theirs
too:

* The upstream sender must start again with a header beat. The block takes
  the first beat after the reset as a header, whatever the sender meant by it.
* A page whose last beat was not taken before ``out_tvalid`` fell never gets
  its ``out_tlast``, and the downstream receiver must discard it. The next beat
  after the reset is the first beat of a new page.

The simplest way is to reset both neighbours from the same source as
``rst_core_n``. If they stay up, the accelerator's control must flush the
sender's partial page and the receiver's partial page around the reset.

A core reset also returns CTRL to its reset value, with the engine and all
lanes enabled. Software that runs with other enables must write CTRL again.

A register port reset disturbs no page, so the stream neighbours carry on. It
abandons the register access in flight, which may or may not have been
performed and is never acknowledged. The bridge must therefore drop
``reg_req`` and wait for ``reg_ack`` to be low before its next request, and
software treats the access as failed. A read can simply be repeated. An
abandoned write to ERROR is not repeated. Software reads ERROR again and
clears the bits it reads, as in any clearing.


Register port
=============

The register port is a four-phase request and acknowledge handshake on
``clk_reg``. A bridge from the host's bus must hold ``reg_addr``, ``reg_we`` and
``reg_wdata`` while ``reg_req`` is high and must wait for ``reg_ack`` to fall
before the next request. An access takes a handful of ``clk_reg`` cycles, and an
access made during a core reset is acknowledged after the reset ends.

Two sequences are common. To stop the engine cleanly, clear ``ENGINE_EN`` in
CTRL, wait until STATUS reads 0, and only then reset or reconfigure the
neighbours. To clear errors, read ERROR and write the same value back, so a
new error in between stays visible.


Test
====

The block has eight scan chains, with ``scan_in[k]`` and ``scan_out[k]`` as the
ends of chain ``k``. Chain ``k`` runs through the top's own segment ``k`` and then
chain ``k`` of ``u_lane2``, ``u_lane0``, ``u_lane1`` and ``u_lane3`` in that order.
The ``clk_reg`` flops sit at the head of chain 0, followed by a lockup latch.
The chains were traced in the routed netlists and a pattern was shifted through
each of them in simulation (``make scan-shift`` on R10):

=============================  =====  ==========
chain                          flops  output
=============================  =====  ==========
block, chains 0, 2 and 5       3,118  true
block, chains 1, 3, 4, 6, 7    3,119  inverted
each chain inside a lane       719    inverted
=============================  =====  ==========

An inverting chain delivers the complement of what was shifted in. Scan
shifts at 100 MHz, so one load of the longest chain takes 3,119 cycles, or
31.2 us.

``test_mode`` is held high for the whole test. It opens all clock gates.
``scan_en`` is high while shifting. Both must be low in functional operation.
The SRAM macros are not in the chains, and their enables are held off while
``scan_en`` is high. The block has no memory self-test. Both resets are applied
after a test, before functional use.


Power
=====

The block takes its supply on the M8 and M9 straps of its grid, which cover
the whole L and are fed from the bump array above the block. The block's static
drop limit of 3% applies per rail from those straps down. The drop above the
straps belongs to the chip grid. Inside the block each lane takes 1% and the
top grid 2% (*Fluorite-IBWT design specification*, section "Power grid and IR
drop"), and both levels were measured within their shares:

=====  ======  ===========================  =====
level  share   worst static drop            run
=====  ======  ===========================  =====
lane   1%      0.50%                        R11
top    2%      1.58% on VSS, 1.08% on VDD   R12
=====  ======  ===========================  =====

The lanes draw most of the current, since each lane's macros alone draw more
than the top's eight buffers. Those macro figures rest on typical-only SRAM
views and are estimates. In the top's IR analysis each lane copy draws a fixed
90 mW (macros, cells and clock) at its supply pins. The lane's own sign-off
measured 85.8 mW at 820 MHz (R11), which scales to 88.9 mW at 850 MHz, and the
850 MHz revision confirms the load with its own lane sign-off, which measured
88.0 mW (R19). At 1 GHz the lane's own sign-off measured 103.05 mW, and the
1 GHz top counts each lane copy at 103.1 mW, which gives 456.0 mW for the
block and a static drop of 1.81% (R33, R34). With each lane counted at 90 mW the top's sign-off gives
396.5 mW for the whole block at 820 MHz (R12). The block's total power for the
chip's budget is the sum of the four lane figures and the top's, as recorded
in ``runs/`` for each revision.


Hand-off views
==============

The views are built from a clean checkout, and none is committed.
``make handoff`` builds the seven revisions, and ``make handoff-820``,
``make handoff-850``, ``make handoff-1000``, ``make handoff-850-eco1``,
``make handoff-1000-eco1``, ``make handoff-850-spare``,
``make handoff-850-eco2`` or ``make handoff-850-rect`` builds one:

=========  ======================  =========================  ============================
revision   ``clk_core``            target                     folder
=========  ======================  =========================  ============================
base       820 MHz (1,219.5 ps)    ``handoff-820``            ``build/handoff/820/``
ECO        850 MHz (1,176 ps)      ``handoff-850``            ``build/handoff/850/``
ECO        1 GHz (1,000 ps)        ``handoff-1000``           ``build/handoff/1000/``
ECO 1      850 MHz (1,176 ps)      ``handoff-850-eco1``       ``build/handoff/850_eco1/``
ECO 1      1 GHz (1,000 ps)        ``handoff-1000-eco1``      ``build/handoff/1000_eco1/``
spare      850 MHz (1,176 ps)      ``handoff-850-spare``      ``build/handoff/850_spare/``
ECO 2      850 MHz (1,176 ps)      ``handoff-850-eco2``       ``build/handoff/850_eco2/``
rectangle  850 MHz (1,176 ps)      ``handoff-850-rect``       ``build/handoff/850_rect/``
=========  ======================  =========================  ============================

Each folder holds ``ibwt_top/`` for the block and ``ibwt_lane/`` for the lane,
except the ECO 1, ECO 2 and rectangle folders, which hold ``ibwt_top/`` alone
with its DEF (sections "Functional ECO 1", "Functional ECO 2" and "Rectangular
derivative"). The spare-cell revision holds both levels, with the top's
DEF, since a later metal-only change starts from it. Its spare cells
(``spare_*``) have their inputs tied low and their outputs open.
Both hold the views below, where ``NAME`` is the folder's name:

=========  ===============================================  ============================
view       files                                            clock period
=========  ===============================================  ============================
GDS        ``NAME.gds``                                     n/a
LEF        ``NAME.lef``                                     n/a
Liberty    ``NAME_slow.lib``, ``NAME_typical.lib``,         ``clk_core`` of the revision,
           ``NAME_fast.lib``                                ``clk_reg`` 10 ns at the top
netlist    ``NAME.v``                                       n/a
SPEF       ``NAME.spef``, for every corner                  n/a
SDC        ``NAME.func.sdc``                                ``clk_core`` of the revision,
                                                            ``clk_reg`` 10 ns at the top
SDC        ``NAME.shift.sdc``                               10 ns for both clocks
=========  ===============================================  ============================

The flow extracts every corner with one set of rules, so each folder holds
one SPEF file, which serves the slow, typical and fast timing alike. The
hand-off stops if the corners' extracted files ever differ.

The top's GDS has the lanes merged in. The LEF gives the outline, the signal
pins and the supply pins (M9 at the top, M6 in the lane), with the routing
layers that the level uses blocked. Each Liberty corner is written in a session
of its own, from an SDC without ``set_driving_cell``, so that no corner takes
another's clock-to-output. The slow corner serves setup and the fast corner
hold. The netlist is the final routed, scan-stitched Verilog. The SDC files are
the constraints as read at the revision's period. Both functional SDC files
carry 36.6 ps of setup uncertainty on ``clk_core`` at 820 and 850 MHz, which at
850 MHz is 3.1% of the period rather than 3%, and 30 ps (3%) at 1 GHz. The lane's netlist, parasitics and Liberty come with
the block, so flat timing can be run through the hierarchy.


ECO to 850 MHz
==============

The 850 MHz revision is the 820 MHz database changed by at most three ECO
rounds. A round only resizes cells, swaps their Vt or adds buffers, within the
limits in *Fluorite-IBWT design specification*, section "ECO to 850 MHz", and
each round is proved equivalent to the frozen RTL. The outline, pins, macro
placement, power grid and clock tree do not change, so the LEF and the chip
floorplan stay as they are. When the chip moves its clock plan, the integrator
replaces the netlist, GDS, SPEF, Liberty and SDC of ``build/handoff/820/`` with
those of ``build/handoff/850/``, and takes every view from one folder. The
cells changed in each round and the paths it fixed are recorded in ``runs/``.

The 1 GHz revision is made the same way, by two rounds a level
(``runs/eco_1000.rst``), and is taken from ``build/handoff/1000/``. Its
netlists hold SLVT cells (10 in the lane, 84 in the top), so the chip's
timing, power and physical views must include the kit's SLVT libraries and
LEF beside the LVT and RVT ones. No cell was added or moved: the changes are
Vt swaps and a few in-place upsizings.


Functional ECO 1
================

The ECO 1 revisions add the read-only FIRST_ERROR register at ``0x18``
(*Fluorite-IBWT port and register specification*, "Revisions"). The change
was made by script on the routed 850 MHz and 1 GHz tops (``runs/eco1.rst``):
162 cells added in the register block, no start cell moved or resized, the
lanes, ports, pins, outline, macros and power grid unchanged. An integrator
that takes an ECO 1 revision takes the top from ``build/handoff/850_eco1/``
or ``build/handoff/1000_eco1/`` (GDS with the lanes merged in, LEF, Liberty,
netlist ``ibwt_top.v``, SPEF, SDC and DEF), and the lane's views from the
revision it was made on (``build/handoff/850/ibwt_lane/`` or
``build/handoff/1000/ibwt_lane/``), since the lanes are those revisions' own.
The top's LEF and pins are the same as before, so the chip floorplan stays as
it is. Software that reads ``0x18`` on a release 1.1 revision gets 0.

Functional ECO 2
================

The ECO 2 revision adds CTRL bit 1, STOP_ON_ERROR, to the spare-cell top
(*Fluorite-IBWT port and register specification*, "Stop on error"). It is a
metal-only change: 37 spare cells of the top were wired in and 70 nets routed
again, with every cell, fill included, in its place, and the ports, pins,
outline, clock tree and lanes unchanged. An integrator takes the top from
``build/handoff/850_eco2/`` and the lane's views from
``build/handoff/850_spare/ibwt_lane/``. On every other revision, bit 1 of CTRL
reads 0 and writes to it have no effect.


Rectangular derivative
======================

The rectangular derivative is the same function as the ECO 2 revision (FIRST_ERROR
and STOP_ON_ERROR included) in a rectangular site for a floorplan that puts the
host DMA block east of the engine: 505.926 x 395.280 um, 199,982.4 um2, aspect
1.280, with no notch. Its top was synthesized, placed and routed anew at
850 MHz. The four lanes are the 850 MHz spare lane, used unchanged: an integrator
takes the top from ``build/handoff/850_rect/ibwt_top/`` and the lane's views
from ``build/handoff/850_spare/ibwt_lane/``; the derivative's build checks that
lane's DEF, netlist and GDS against release 1.3's SHA-256 before it places it.
The ports, their names and their timing budgets are those of every other
revision; only their places differ. The upstream decoder stays on the west.

=====  ===================================  =====  =========================  ==============  =====
edge   interface                            pins   span (um)                  pitch (um)      layer
=====  ===================================  =====  =========================  ==============  =====
west   input stream (``in_``)               131    y 170.892 to 183.852       0.096 to 0.576  M4
east   output stream (``out_``)             132    y 166.188 to 229.068       0.480           M4
south  clocks, resets (``clk_``, ``rst_``)  4      x 390.732 to 392.556       0.096 to 1.632  M5
south  ``reg_``, ``scan_``, ``test_mode``   93     x 388.140 to 500.844       0.096 to 78.24  M5
=====  ===================================  =====  =========================  ==============  =====

The output pins stand 10 M4 tracks apart and centred on the band's middle
(y 197.64), with ``out_tvalid``, ``out_tlast``, ``out_tuser`` and ``out_tready``
between ``out_tdata[63]`` and ``out_tdata[64]``. The clock and reset pins lie among the register port's pins at the west end
of that span. The exact place of every pin is in the LEF. The derivative carries 24 islands of spare cells (``spare_*``),
each with a spare flop that is on a scan chain (SE on ``scan_en``, D tied low),
so its chains are 3,126 flops long against the ECO 2 top's 3,118 to 3,152.


What was not run
================

No level of any revision is signed off. The lane's sign-off ends open on
its mutant score, 25 of 30 against the bar of 26 of 30 (R29 at 820 MHz, R31
at 850 MHz, R33 at 1 GHz), and the top's on its levels check, which waits for
the lane (R30, R32, R34), as do the two ECO 1 tops' (R55, R56). At 850 MHz the
sign-off's frozen check also stays open at both levels, because it stops on an
ECO round that changed nothing, and the project's own ECO limits check stands
in for it; at 1 GHz and at both ECO 1 revisions it passes. Every other check
that the eight sign-offs apply passed. Beyond that,
note the following:

* No silicon has been made, and no figure here comes from silicon.
* The memories have no layout. They are empty abstract cells in the GDS,
  checked against their LEF only.
* Memory timing and power rest on typical-only views and are estimates
  (section "Memory timing").
* Flat timing through the hierarchy is the project's own script
  (``make flat-timing``, ``make flat-timing-850``, ``make flat-timing-1000``),
  outside the sign-off. In the clean rebuild of ecf2e1d it gave +95.9 ps of
  setup at 820 MHz, +68.6 ps at 850 MHz and +19.1 ps at 1 GHz, and +8.0, +8.0
  and +7.9 ps of hold, over both modes and corners.
* Shift timing rests on static timing of the shift mode alone. The scan shift
  simulation has no delays and checks only the connection and order of the
  chains.
* No test patterns were generated and no fault coverage was measured.
* IR drop is static only. No dynamic drop or electromigration analysis was
  run.
* No antenna check was run. The sign-off reports it as not applicable at both
  levels (R11, R12), and the flow has none.
* The ECO rounds found nothing to repair at 1,176 ps, so the 850 MHz
  databases equal the 820 MHz ones and only their constraints differ
  (``runs/eco_850.rst``). The repair steps were first used in the 1 GHz
  rounds.
* Every measured figure in these notes belongs to the 820 MHz base unless it is
  marked as the 850 MHz or 1 GHz revision's.
