Spare-cell revision of the 850 MHz line
=======================================

The 850 MHz lane and the 850 MHz ECO 1 top carried no spare cells, so every
late change so far needed all layers. This revision adds islands of spare
cells to both routed databases (``eco/spare.tcl``, ``make spare-lane
spare-top``), so that a later change can be made in metal alone. The mix, grid
and clock leaf rule are derived in *Fluorite-IBWT design specification*,
section "Spare cells". Release 1.2 and its revisions are not touched: the
spare stages read the routed 850 MHz lane and the routed 850 MHz ECO 1 top and
write to ``build/lane850_spare`` and ``build/top850_spare``.

The lane's islands were placed and routed in 13 s, the top's in about 40 s.
Legalization with every start cell held moved no start cell. In the top, 41 of
the 325 spare cells landed more than 12 rows from their island's point, the
farthest 17.7 um, because the top's channels are full near the register block.
The router ended both levels with no marker. Both runs repeat exactly: the
lane's DEF was written three times with the same SHA-256 (65e654bc...), the
top's twice (349813b7...).

Islands
-------

==========================================  ============  ============
figure                                       lane          top
==========================================  ============  ============
grid pitch                                   20 um         70 um
islands on the grid                          60            16
islands beside control logic                 12            8
islands with a flop                          23            13
spare cells                                  959           325
share of the start cells                     2.87%         2.21%
spare cell area                              90.26 um2     32.03 um2
share of the standard-cell area              1.93%         1.74%
largest distance from a row site to an       22.8 um       59.2 um
island
clock leaves open to spare flops             19            17
==========================================  ============  ============

The lane's farthest site is at the top edge (151.2, 162.7 um), the top's at the
west edge of the band (1.1, 224.0 um).

A spare flop on any other leaf stops the script. It was run twice with a
forced leaf, and stopped both times:

::

    FLOW-ERROR: spare flop of spare_000 on clknet_leaf_0_clk_core, which feeds a BUFx16f_ASAP7_75t_L
    FLOW-ERROR: spare flop of spare_000 on clknet_2_0__f__06651_, which not a leaf of the main clk_core tree

The message now reads "a net that is not a leaf ..."; the check is the same.

Clock leaves
------------

Each touched leaf took one or two spare flops. Slew is the largest at the
leaf's start sinks, arrival the latest and earliest at them (ps).

=======================  =====  ===  ==============  ==============  ==============
lane leaf                sinks  new  slow slew       slow arrival    fast arrival
                                     before, after   latest, b/a     earliest, b/a
=======================  =====  ===  ==============  ==============  ==============
clknet_leaf_28_clk_core  21     2    28.7, 38.3      248.6, 253.3    129.6, 131.0
clknet_leaf_25_clk_core  18     2    25.9, 33.1      245.5, 249.5    128.4, 129.9
clknet_leaf_44_clk_core  14     2    27.5, 32.6      245.7, 248.1    125.9, 127.4
=======================  =====  ===  ==============  ==============  ==============

The other twelve lane leaves gained 0.6 to 6.0 ps of slew and at most 3.5 ps of
latest arrival. At the top, the largest change is on
``clknet_leaf_9_clk_core`` (12 sinks, two spare flops up to 40 um away): slow
slew 33.7 to 48.8 ps and its sinks 7 ps later, under the 60 ps limit. The
other ten top leaves moved by -0.3 to +3.4 ps of slew and at most 2.9 ps of
latest arrival. The full tables are ``spare.clock_before.txt`` and
``spare.clock_after.txt`` in each level's reports.

Timing in the flow
------------------

The spare stages' own figures (R57 and R58, as the stages stand at 9640126).
Both modes at both corners on extracted wires, before and after (ps):

=========================  ================  ==============
figure                     lane              top
=========================  ================  ==============
func setup, slow           +118.2, +118.2    +62.4, +70.6
func hold, fast            +14.9, +13.6      +7.9, +7.9
shift setup, slow          +3893.9, +3893.8  +283.9, +284.7
shift hold, fast           +14.9, +13.6      +7.9, +7.9
slew, capacitance, fanout  0, 0              0, 0
=========================  ================  ==============

The top's setup gained 8 ps because the rerouted clock leaves came later at the
capture side of its worst path.

Sign-off
--------

The lane's first whole run, from the working tree of 0d88d39, failed on its mutant score and on
the missing record row. The score is the lane's tool item, and the revision
has the same RTL and bench as the base lane, so a pending row names it. The run
with ``--record`` (R59, commit 9640126, 16 minutes, 8.4 GB at most) ended:

::

    SIGNOFF OPEN ibwt_lane-850-spare (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

=========================  ==================  ==================
figure                     850 MHz lane (R51)  spare lane (R59)
=========================  ==================  ==================
setup slack, slow          +125.4 ps           +125.4 ps
hold slack, fast           +15.0 ps            +14.7 ps
clock slew                 25.2 ps             29.0 ps
standard-cell area         4,682 um2           4,772 um2
power                      88.03 mW            88.07 mW
IR drop                    0.52%               0.52%
DRC, LVS                   clean               clean
mutants                    25 of 30            25 of 30
=========================  ==================  ==================

The top's run with ``--record`` (R60, commit 9640126, 55 minutes, at most
19.9 GB in one process) read the spare lane's views and its report:

::

    SIGNOFF OPEN ibwt_top-850-spare (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

=========================  ===================  ==================
figure                     850 MHz ECO 1 (R55)  spare top (R60)
=========================  ===================  ==================
setup slack, slow          +73.5 ps             +72.7 ps
hold slack, fast           +7.6 ps              +7.6 ps
clock slew                 29.4 ps              32.0 ps
standard-cell area         1,839 um2            1,871 um2
power                      397.2 mW             397.25 mW
IR drop                    1.58%                1.58%
DRC, LVS                   clean                clean
mutants, control logic     28 of 30, 18 of 20   28 of 30, 18 of 20
=========================  ===================  ==================

The top's frozen check passed: 325 cells added, none removed, resized or
moved, 45 nets rerouted by its count. Its equiv and rtl checks passed against
the ECO 1 patched RTL. The lane's frozen check passed with the spare cells excepted by name: 959 cells
added, none removed, resized or moved, and 116 nets rerouted by its count (the
72 tie nets and the touched clock leaves, with neighbours that the router
moved). The equivalence and rtl checks passed against the frozen RTL.

Rebuild from a clean clone
--------------------------

A clean clone of a93568e with an empty HOME and an empty build folder rebuilt
every database of release 1.2 and both spare levels, without sign-off, in 759 s
while the top's sign-off shared the machine. ``scripts/release_sums.sh`` gave
all 24 SHA-256 of ``sha256_fc23cb0.txt`` again, and the spare levels came out
byte for byte as the ones judged here:

::

    65e654bc...  lane850_spare/db/final.def     349813b7...  top850_spare/db/final.def
    7b0d2374...  lane850_spare/db/final.v       9410672c...  top850_spare/db/final.v
    b2a3913f...  lane850_spare/final.gds        43cb705e...  top850_spare/final.gds

Whole run of the spare-cell line
--------------------------------

``make signoff-spare-eco2 SIGNOFF_FLAGS=--record`` ran on a clean clone of
1cddd1a with an empty HOME and an empty build folder, from 16:43 to 19:10 on
2026-12-24 (146 minutes, exit 0). It built the 850 MHz line up to the routed
ECO 1 top, then the spare lane, the spare top and the ECO 2 top, and ran their
three sign-offs in turn (R62 to R64) beside the line's own checks, which had all
passed by 16:59: SPEF, flat timing of the spare and ECO 2
tops in both modes at both corners, scan shift through both revisions, ECO 2
equivalence and its failure on the unchanged spare top, the ECO 2 design
check and the ECO 2 hand mutants. The spare lane and top gave every figure of
R59 and R60 again, with the same verdicts:

::

    SIGNOFF OPEN ibwt_lane-850-spare (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ibwt_top-850-spare (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

The lock check reads N/A on a clean clone, which accounts for the one item
fewer than in R59 and R60. The lane's mutant check, a tool item, was run again
here and gave the same 25 of 30. A memory sample every 15 s saw at most
25.3 GB in use on the machine and 23.6 GB in one process of the spare top's
sign-off, so two top sign-offs at once would not fit in the 47 GB machine with
a margin, and the tops run in turn.

``scripts/release_sums.sh`` on the run's build folder
(``sha256_1cddd1a_spare.txt``) gave the 15 SHA-256 of the 820 MHz and
850 MHz levels and the 850 MHz ECO 1 top in ``sha256_fc23cb0.txt`` again, and
the spare lane, spare top and ECO 2 top came out byte for byte as the
databases built and judged in the working tree. ``make handoff-850-spare
handoff-850-eco2`` then wrote both hand-off folders in the same clone
(40 s, exit 0).

Release 1.2 part of the whole run
---------------------------------

``make signoff-release-1.2 SIGNOFF_FLAGS=--record`` ran on a clean clone of the
same commit, 1cddd1a, with an empty HOME and an empty build folder, from 20:26
on 2026-12-24 to 01:55 on 2026-12-25 (328 minutes, exit 0). It built the 820
MHz levels to GDS and the ECO 1 sources and synthesis by 20:51, then ran the
850 MHz and 1 GHz lines side by side (ECO rounds, views, sign-offs, then the
ECO 1 change and its sign-off) with the five top sign-offs in turn under the
lock, each 54 to 64 minutes: base 20:52 to 21:56, 850 MHz to 22:57, 1 GHz to
23:51, 850 MHz ECO 1 to 00:47 and 1 GHz ECO 1 to 01:42. The three lane
sign-offs ran beside the base top's. The project's own checks followed (01:42
to 01:55: parasitics of every level, flat timing of the five revisions in both
modes at both corners (func setup +95.9, +68.6, +19.1, +70.0 and +19.1 ps, hold
+8.0, +8.0, +7.9, +7.9 and +7.9 ps, as in R49 to R56), the ECO limits and
equivalence of every round and of ECO 1 with the unchanged top differing as it
must, the scan shift through every final netlist, the design descriptions, the
floorplan, four-state and macro monitor checks; each passed, and the target
ended "make signoff-release-1.2: every step passed"). These are R65 to R72,
with the same verdicts as R49 to R56::

    SIGNOFF OPEN ibwt_lane (not signed off): 26 passed; open: mutants
    SIGNOFF OPEN ibwt_top (not signed off): 27 passed; open: levels
    SIGNOFF OPEN ibwt_lane-850 (not signed off): 26 passed; open: mutants, frozen
    SIGNOFF OPEN ibwt_top-850 (not signed off): 27 passed; open: frozen, levels
    SIGNOFF OPEN ibwt_top-850-eco1 (not signed off): 28 passed; open: levels
    SIGNOFF OPEN ibwt_lane-1000 (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN ibwt_top-1000 (not signed off): 28 passed; open: levels
    SIGNOFF OPEN ibwt_top-1000-eco1 (not signed off): 28 passed; open: levels

=====  ==================  =======  ======  =========  =====  =================  ========
run    configuration       setup    hold    power      IR     mutants (control)  earlier
=====  ==================  =======  ======  =========  =====  =================  ========
R65    ibwt_lane           +168.9   +15.0   85.8 mW    0.50%  25/30 (19/20)      R49
R66    ibwt_top            +113.2   +7.6    396.5 mW   1.58%  28/30 (18/20)      R50
R67    ibwt_lane-850       +125.4   +15.0   88.0 mW    0.52%  25/30 (19/20)      R51
R68    ibwt_top-850        +71.4    +7.6    397.2 mW   1.58%  28/30 (18/20)      R52
R69    ibwt_lane-1000      +27.5    +15.2   103.05 mW  0.61%  25/30 (19/20)      R53
R70    ibwt_top-1000       +36.4    +7.6    456.0 mW   1.81%  29/30 (18/20)      R54
R71    ibwt_top-850-eco1   +73.5    +7.6    397.2 mW   1.58%  28/30 (18/20)      R55
R72    ibwt_top-1000-eco1  +35.6    +7.6    456.0 mW   1.81%  29/30 (18/20)      R56
=====  ==================  =======  ======  =========  =====  =================  ========

Setup (ps) is func at the slow corner, hold (ps) at the fast corner, read from
each run's report. Lines and branches are 100% at every level, DRC and LVS
clean. Every figure and verdict equals R49 to R56. ``--record`` wrote
``runs/signoff.csv`` byte for byte as committed, so the file has no diff. The
tool rows of ``signoff/pending`` were tried again in this run: the lane's
mutant check gave the same five survivors and 25 of 30 at all three
revisions, and the 850 MHz frozen check stopped again on "frozen.start is the
final layout itself" at both levels.

``scripts/release_sums.sh`` on the run's build folder
(``sha256_1cddd1a.txt``) gave all 24 SHA-256 of ``sha256_fc23cb0.txt`` again:
the final DEF, netlist and GDS of both levels of the five revisions of release
1.2. With the spare-cell part above, both parts of ``make signoff`` have run on
clean clones of 1cddd1a: 146 and 328 minutes, 474 minutes in all. The release
1.2 part took 40 minutes more than the same eight configurations at fc23cb0
(288 minutes), most of it in the top sign-offs (54 to 64 minutes each against
49 to 57); no step was added to it since then.

Flat timing and scan shift
--------------------------

``make flat-timing-850-spare`` timed the spare top with four spare lanes in both
modes at both corners: func setup +70.6 ps and hold +7.9 ps, shift setup
+291.9 ps and hold +7.9 ps, all four runs passing (ECO 1 at 850 MHz: +70.0 ps
and +7.9 ps). ``make scan-shift-850-spare`` shifted a pattern through every
chain of the spare lane and top netlists and passed. The chain trace now
accepts a flop off every chain only if it is a spare with D, SI and SE tied
low (23 in the lane, 13 in the top). It was seen to fail on a copy of the lane
netlist with one spare flop's SE moved to ``scan_en``.

What failed or went unchecked
-----------------------------

- The lane's mutant score stays at 25 of 30, the lane's tool item, and the top's
  levels check waits on that lane.
- Only islands near an open leaf have a flop: 23 of 72 in the lane, 13 of 24
  in the top.
- No hold or setup margin was set aside for the spare flops' future use.
