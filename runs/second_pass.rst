Second pass: top grid, port buffer, scan input timing (R8 to R12)
=================================================================

The first pass left the top open on IR drop (6.35% against the top's 2% share),
on an unbuffered ``out_tready`` and on the levels check. This pass rebuilt the
top's power grid, kept the port buffers from timing repair, timed ``scan_in[0]``
against its own clock, and added the project's flat timing and scan shift
checks. The lane's layout did not change; its files are those of b6ebe5c.

Top power grid
--------------

Each lane copy is now loaded with a fixed 90 mW in the top's IR analysis
(``macro_mw`` in ``signoff/ibwt_top.toml``). The first pass took the lane's
power from the lane's own run, and a top run without that report counted the
lanes at zero (a partial run at the start of this pass read 1.03% that way).

The drop files of the first run showed where the drop sits. The analysis draws
each lane supply pin's current at the middle of the pin shape, and most of a
lane's 21 VDD and 21 VSS pins are M6 straps across its whole width. The
current therefore runs along the lane's 0.288 um M6 pins from the nearest M7
strap to the lane's middle. Lanes 1 and 3, whose middle lay 0.45 um from an M7
VDD strap, dropped 11 mV, while lanes 0 and 2, 4.9 um from the nearest one,
dropped 26 mV. Denser M8 and M9 straps alone helped less than expected:

=====  ============================================  ===========  ===========
run    top grid                                      VDD drop     VSS drop
=====  ============================================  ===========  ===========
R7     M7 10.88 um, M8/M9 1.6 um every 25 um         6.35%        6.16%
R8     M7 10.88 um, M8/M9 2.0 um every 6.25 um       3.67%        3.57%
R9     M7 5.468 um in phase with the lanes, M8/M9    1.08%        1.58%
       as R8
=====  ============================================  ===========  ===========

R7 counted each lane at its own run's 85.8 mW, R8 and R9 at 90 mW. R9's worst
point is 11.1 mV on VSS at lane 1. An exploratory drop analysis of the same
grid, outside the project, gave the same two figures. The M7 pitch is the one near 5.44 um that fits 35 times between the two
lane columns, and ``flow/top/pdn.tcl`` finds the lanes by query and sets the
phase so that a VDD and a VSS strap straddle each lane's middle. In the same
exploratory analysis an arbitrary phase read 3.1% with 1.0 um M7 straps, which
the kit's width table does not allow anyway (M7 at most 0.544 um, M8 at most
2.0 um, 1.0 um spacing between M8 or M9 straps wider than 1 um).

Port buffer and scan input
--------------------------

``out_tready`` lost its port buffer in the first pass because ``repair_timing``
removes buffers it finds redundant. The buffer of each port is now marked
``dont_touch`` right after ``buffer_ports``. The electrical check of R8 passed
``port_buffers``.

R9's partial sign-off then missed setup by 12.6 ps in the functional mode from
``scan_in[0]`` to ``u_reset.u_reg_sync.first_stage`` (a clk_reg flop at the head
of chain 0). ``scan_in[0]`` was timed against clk_core, so the path was a
crossing whose launch counted from the clk_core tree (about 650 ps of
latency). Flat timing of the same build missed hold on that path by 26.9 ps in
the shift mode, since the flow's own reference pin moved by 40 ps between
global and detailed routing::

    Startpoint: scan_in[0] (input port clocked by clk_core)
    Endpoint: u_reset.u_reg_sync.first_stage$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_reg)
                            -26.90   slack (VIOLATED)

Both constraint files now time ``scan_in[0]`` against clk_reg and the other
seven chain inputs against clk_core. R10 is the rebuilt top.

Layout
------

=========================  ===========  ===========
figure                     top (R5)     top (R10)
=========================  ===========  ===========
placed cells, final        13,871       14,566
cell area (um2)            1,746        1,812
slow setup WNS (ps)        +49.6        +88.5
fast hold WNS (ps)         +8.9         +8.0
router markers             0            0
=========================  ===========  ===========

R10's flow reports give hold of at least +8.0 ps in all four scenes (both
modes at the slow and the fast corner). The extra cells are hold buffers on
the shift mode's paths between clk_reg and clk_core.

Flat timing and scan shift
--------------------------

``make flat-timing`` reads the routed top and lane netlists with each lane
copy's SPEF under its instance path, one session for each mode and corner, and
times the top's constraints on the whole netlist. On R10:

=====  ======  ============  ===========
mode   corner  setup (ps)    hold (ps)
=====  ======  ============  ===========
func   slow    +95.9         +28.8
func   fast    +348.7        +8.0
shift  slow    +291.5        +28.8
shift  fast    +703.1        +8.0
=====  ======  ============  ===========

The script failed as it should with the core period cut to 1,050 ps (setup
-56.7 ps) and with a lane SPEF removed. Unused memory read-data outputs and the
unused carry outputs of some half adders have no parasitics; every other
driver is annotated.

``make scan-shift`` traces the chains of both netlists and shifts a random
pattern through every chain in the simulator, with cell models made at run
time from the Liberty functions and the project's clock-gate model. The lane's
eight chains hold 719 flops each and invert. The top's chains, through its own
segment and the four lanes in the order u_lane2, u_lane0, u_lane1, u_lane3,
hold 3,118 flops (chains 0, 2 and 5, true) and 3,119 (the others, inverting),
and all 1,941 top flops lie on exactly one chain. The check failed as it
should on a chain table off by one and on netlists with a cut or skipped link.
The simulation has no delays, so it checks connection and order, not shift
timing, which the shift mode's static timing covers.

Lane sign-off (R11)
-------------------

The lane's whole run ends open on its mutant score only::

    PASS  drc          3 of 3 items passed, 748 s
    OPEN  mutants      1 of 2 items passed, 811 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN ibwt_lane (not signed off): 27 passed; open: mutants

Figures: setup +168.9 ps (func, SS), hold +15.0 ps (FF), IR drop 0.50%, power
85.8 mW, lines and branches 100%, mutants 83.3% (control 95.0%), clock skew
21.3 ps.

The five survivors of the general draw were read and tried. The sign-off
mutates only the third search step of slot A (bit 0 of ``pointer + 3``), which
moves a grant from slot A to slot B and nothing else: a one-cycle SAT proof
over free flop values found the grants, bank enables and bank addresses equal,
and a hash of the lane ports over every bench run was the same with and
without it. The loader's clear stuck at 1 writes zeros into count-table words
during a load only, bank 11's enable stuck at 1 adds reads that the return mux
never selects, ``slot_b_valid`` without its reset is stale for one cycle
inside a reset of at least 16 cycles, and the page-buffer enable without
``scan_en`` differs only while ``scan_en`` is high. No sharper test was found,
and the sign-off's own prover left all five undecided, so the score stays open
in ``signoff/pending``. The first form of the chaser mutant, with bit 0 forced
in every step, is caught by the latency table of the bench (5,918 cycles
against 5,866).

Top sign-off (R12)
------------------

The top's whole run, with ``--record``, passes every check but ``levels``,
which waits on the lane's open mutant score::

    PASS  slack        36 of 36 items passed, 1451 s
    PASS  drc          3 of 3 items passed, 1906 s
    PASS  ir           2 of 2 items passed, 2174 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail ibwt_lane: build/signoff/ibwt_lane.full/report.json says OPEN
    SIGNOFF OPEN ibwt_top (not signed off): 28 passed; open: levels

Figures: setup +113.2 ps (func, SS), hold +7.6 ps (FF, both modes), IR drop
1.08% on VDD and 1.58% on VSS, power 396.5 mW with each lane at 90 mW, clock
skew 100.2 ps, mutants 93.3% (control 90.0%), lines 100% and branches 99.7%,
7,303 cells at synthesis (7,321 at the freeze, before the scan input change)
and 14,566 placed, no DRC violations beyond the classes that stock blocks show
and no router markers. The run took 41 minutes on eight jobs.

Clean rebuild
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a fresh clone of e5358e5, with an
empty HOME, rebuilt both levels from the committed files and ran every step in
60.5 minutes, ending with exit 0. Both whole runs gave the verdicts and figures
above (top setup +113.2 ps, hold +7.6 ps, IR drop 1.58%, power 396.5 mW), the
record check passed at both levels, the committed feed points matched the
rebuilt grid, and flat timing, the scan shift, the floorplan checks and the
four-state check passed with the same figures. The lock check was not
applicable there, since the clone stood outside the project's usual place.

What is still open
------------------

Only the lane's mutant score, and through it the top's levels check, stand
between both levels and SIGNOFF PASS. The ECO to 850 MHz was not started. The
exploratory drop analysis named above was a scratch run outside the project,
used to choose the M7 phase; the figures of record are the sign-off's.
