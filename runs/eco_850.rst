Timing ECO to 850 MHz (R13 to R16, R19, R20)
============================================

The chip's clock plan moved the core clock from 820 MHz (1,219.5 ps) to 850 MHz
(1,176 ps) after the netlist freeze. The 820 MHz revision stays as signed off,
and the raise is a scripted ECO on copies of its routed databases
(``build/lane/db/final.odb`` and ``build/top/db/7_route.odb``). The rounds are
``eco/lane_round1.tcl`` and ``eco/top_round1.tcl``, which ``make eco-lane`` and
``make eco-top`` apply. Each reads the same constraint files at
``CLK_CORE_PERIOD=1176``, then ``constraints/clk_core_850.sdc``, which keeps the
setup uncertainty at the 36.6 ps that the limits ask of both revisions (3% of
1,176 ps would be 35.3 ps). It extracts the routed wires with the kit's rules,
as the sign-off does, and times both modes, setup at the slow corner and hold
at the fast one, with the electrical limits.

A round repairs only what this analysis shows: sizing, Vt swaps and buffers,
with pin swaps, gate cloning, buffer removal and the last-gasp moves turned
off, the unchanged cells locked while the new ones are legalized, and only the
nets of changed cells routed again. Neither round found anything to repair, so
neither ran a repair, and each wrote its database unchanged.

Round 1
-------

The 820 MHz margins were larger than the 43.5 ps that the shorter period takes.

=====  =====  ===============================  ==========  ==========  ==========
run    level  scene                            setup (ps)  hold (ps)   slew, cap,
                                                                       fanout
=====  =====  ===============================  ==========  ==========  ==========
R13    lane   func, SS (setup) and FF (hold)   +118.2      +14.9       0, 0, 0
R13    lane   shift                            +3,893.9    +14.9
R14    top    func                             +62.4       +8.0        0, 0, 0
R14    top    shift                            +284.0      +8.0
=====  =====  ===============================  ==========  ==========  ==========

These are the flow's own figures on the extracted wires of each round
(``build/lane850/reports/round1.before.*``, ``build/top850/reports/round1.before.*``).
The lane's worst setup path runs from the counter's offer register to a scatter
queue count, through two full adders::

    Startpoint: u_front.u_counter.g_block[3].u_pipe.c_offer$_SDFFE_PP0P_
    Endpoint: u_front.u_scatter.g_queue[12].u_queue.count[2]$_SDFF_PP0_
                           1176.00 1176.00   clock clk_core (rise edge)
                            -36.60 1361.16   clock uncertainty
                                    118.25   slack (MET)

The top's worst setup path is the input port budget of ``in_tvalid`` into the
distributor's ready register (+62.4 ps), and its worst hold path is
``reg_addr[5]`` into the register interface (+8.0 ps), the same as at 820 MHz.

Limits of the rounds
--------------------

``make check-eco`` (``scripts/eco_check.py``) compares the DEF of each round
with its start. With one macro of the lane moved by 1 um and one cell swapped
to SLVT in a copy of the round's DEF, it failed as it should, on the moved
macro.

==================================  =================  =================
figure                              lane (R13)         top (R14)
==================================  =================  =================
cells at the start, no fill or tap  33,372             14,566
changed instances (limit 5%)        0 (0%)             0 (0%)
added cell area (limit 2%)          0 um2 (0%)         0 um2 (0%)
cells removed or moved              0, 0               0, 0
SLVT share (limit 32%)              0%                 0%
macros, pins, outline               unchanged          unchanged
supply shapes                       unchanged          unchanged
clock tree cells and clock nets     312, 313 same      214, 216 same
==================================  =================  =================

Each round's DEF and netlist are byte for byte those of the 820 MHz database,
and so is the lane's GDS.

Equivalence
-----------

``make equiv-eco`` proves each round's netlist equal to the frozen RTL with the
equivalence job of ``tools/``: the lane with ``scan_en`` held at 0, the top with
its four lanes as black boxes, both test controls held at 0, and the lanes'
scan inputs taken back to the top's ``scan_in`` as the RTL joins them. Both
ended EQUIVALENT (exit 0). With one AND2 of the routed top replaced by an OR2
the top's job ended NOT-EQUIVALENT (exit 1).

Flat timing at 850 MHz
----------------------

``make flat-timing-850`` times the 850 MHz top with its four lanes, each copy
with its own SPEF, one session for each mode and corner:

=====  ======  ============  ===========
mode   corner  setup (ps)    hold (ps)
=====  ======  ============  ===========
func   slow    +68.6         +28.8
func   fast    +322.6        +8.0
shift  slow    +291.5        +28.8
shift  fast    +703.1        +8.0
=====  ======  ============  ===========

The worst setup path is ``rst_core_n`` into the core reset synchronizer.

Sign-off of the revision
------------------------

Each level has its own configuration, ``signoff/ibwt_lane-850.toml`` and
``signoff/ibwt_top-850.toml``, with the same limits files as the base, the
functional mode at ``CLK_CORE_PERIOD = 1176`` with ``clk_core_850.sdc``, design
descriptions at 1.176 ns (``designs/*_850.json``, written by
``scripts/design_850.py``), a ``[frozen]`` table that starts from the routed
820 MHz database and keeps ports, logic, clock tree, placement, pins, pin order
and outline, and a goal of a period of at most 1.176 ns. The top-850 run takes
the lane-850 views and GDS and the lane-850 run's report.

R15, the lane's first whole run of the revision, from this working tree, gave
setup +125.4 ps, hold +15.0 ps and 88.0 mW of power at 850 MHz, under the
90 mW that the top's IR analysis takes for each lane. Every check passed but
three: ``mutants`` (83.3%, as at the base), ``record`` (no row yet) and
``frozen``, which stops with::

    ERROR frozen       0 of 1 items passed, 14 s
            error run: frozen.start is the final layout itself

The check compares contents, not paths: a byte-identical copy of the start
under another name gave the same error. A round that changes nothing can
therefore not be judged by it. This stands in ``signoff/pending`` as a tool
item, and ``make check-eco`` stands in for it.

Whole runs of the revision
--------------------------

The clean rebuild of 13619c5 repeated both rounds with the same figures and
ran the revision's sign-off after them (``closure.rst``)::

    SIGNOFF OPEN ibwt_lane-850 (not signed off): 26 passed; open: mutants, frozen
    SIGNOFF OPEN ibwt_top-850 (not signed off): 27 passed; open: frozen, levels

=========================  =================  =================
figure                     lane-850 (R19)     top-850 (R20)
=========================  =================  =================
period                     1.176 ns           1.176 ns
setup slack, SS            +125.4 ps          +71.4 ps
hold slack, FF             +15.0 ps           +7.6 ps
power                      88.0 mW            397.2 mW
static IR drop             0.52%              1.58%
DRC, LVS                   clean              clean
=========================  =================  =================

The lane's 88.0 mW stays under the 90 mW that the top's IR analysis takes for
each lane, so the top's drop stands. R16's netlist run of ``test=shift`` had
failed on an older bench that judged outputs during the shift; on the present
bench R20 passes it. Every other check of both runs passed: the top's only
open items are the frozen check and ``levels``, which waits on the lane's
mutant score and frozen check.
