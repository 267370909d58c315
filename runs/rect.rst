Rectangular derivative (850 MHz, release 1.4)
==============================================

The derivative implements the function of the 850 MHz ECO 2 revision (the
frozen RTL with the ECO 1 and ECO 2 patches) anew at 850 MHz in a rectangular
site of at most 200,000 um2 and aspect 1.3, with four copies of the 850 MHz
spare lane as a hard macro. *Fluorite-IBWT design specification*, section
"Rectangular derivative", derives its floorplan; the design review's section
"Rectangular derivative plan" gives the plan's four serious findings (D1 to
D4) and what covers each. This record gives what was built and run, at the
commit named in each part.

Runs: R73 is the derivative's flow from synthesis to the routed database and
its own checks, and R74 the spare lane's sign-off, in one build folder from
the working tree that became 4f33dd5 (the same scripts). R75 and R76 are the spare lane's and the derivative's sign-offs in the derivative's part of the whole run,
``make signoff-rect SIGNOFF_FLAGS=--record`` on a clean clone of 3963219 with
an empty HOME (66 minutes, 03:34 to 04:41 on 2026-12-25, exit 0, "every step
passed"). The files of 3963219 differ from those of 4f33dd5 in the part's step
list, the comparison target for the L and records only, and the clean clone
rebuilt the derivative's final DEF, netlist and GDS to the SHA-256 of the
working build (``sha256_3963219_rect.txt``).

Floorplan: derived and built
----------------------------

Every figure of the derivation is what the floorplan step printed and the
placed database holds (R73); none moved between the plan and the first
placement, since the flow computes them from the same settings.

=======================================  ===========================  ===========================
figure                                   derived                      built (R73)
=======================================  ===========================  ===========================
die                                      505.926 x 395.280 um         505.926 x 395.280 um
area, aspect                             199,982.4 um2, 1.280         199,982.4 um2, 1.280
lanes                                    2 x 2, 5 um to the edges,    x 5.184 and 196.560, y 5.130
                                         10 um channels               and 226.260 (moved onto
                                                                      tracks by 0.162 um)
channels between lanes                   10.044 um                    9.88 um by the check, as
                                                                      in the L (10.04 in its plan)
band                                     57.240 um                    y 169.020 to 226.260
strip                                    122.850 um                   x 383.076 to 505.926
buffer pairs                             53.474 um wide, space        x 383.076 and 451.332,
                                         14.822 um                    space 14.816 um
buffer rows                              10 um off the band           y 237.6 to 321.6 and 75.6
                                                                      to 159.6 (moved up onto M4
                                                                      tracks)
region between the rows                  77.2 um before the moves     78.0 um
west pins (``in_``)                      131 at the band              131, y 170.892 to 183.852
east pins (``out_``)                     132, 10 M4 tracks apart,     132, y 166.188 to 229.068,
                                         centred on y 197.64          0.480 um apart
south pins                               97                           97, x 388.140 to 500.844
M7 straps                                the L's 5.468 um pitch       5.468 um, offset 1.175 um
bumps, feed points                       20 x 15, 1,350 a supply      1,350 on VDD, 1,350 on VSS
=======================================  ===========================  ===========================

The floorplan check's rectangle branch (``make check-floorplan-rect``) passed
every item on the placed database: outline, area and aspect, four lanes with
their pins facing the band, channels, the buffers in the strip with their pins
facing open core, every pin edge, layers, taps, keep-outs and the chains. On a
copy of the same database with ``out_tvalid`` moved to the south edge
(``make check-floorplan-rect-bad``) it failed with ``FAIL 132 out_* pins on
the east edge, not out_tvalid``, as it must.

Spare cells
-----------

The scan stage (``flow/rect/scan.tcl``) places 24 islands of the generic mix
before global placement, each in one row and held there: 16 on the 70 um grid
and two beside each of the register block, the distributor, the order FIFO and
the reorder, round the centres that a trial placement gave. Every island has
its flop. In the routed database (R73):

=====================================  =====================================
figure                                 derivative
=====================================  =====================================
islands (grid, control)                24 (16, 8)
spare cells                            336 (2.31% of the routed top's 14,536)
spare cell area                        36.04 um2 (1.95% of 1,847.58 um2)
spare flops on the scan chains         24 of 24
largest distance from a row site to    65.1 um (at 408.3, 97.1, in the channel
an island                              between buffers 4 and 5)
control islands to their module's      register block 5.8 and 6.6 um,
centre in the routed database          distributor 12.5 and 13.4, order FIFO
                                       3.3 and 12.0, reorder 25.2 and 37.1
=====================================  =====================================

The reorder's cells settled further east than in the trial placement, so its
islands are 25 and 37 um from its centre; they are still inside its region
between the buffer rows. The L's top carries 325 spare cells in 24 islands
(32.03 um2, 1.74%), 13 of them with a flop off the chains.

Runs that decided something
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The first scan stage put 50 islands in, 34 of them at the west end of the
  strip's rows: the search for free sites clamped a grid point over a lane to
  the nearest row's end, however far. The search now keeps an island within
  a quarter pitch of its grid point in x as well as in y (24 islands).
* The stitch stopped with ``ODB-0369`` on the first spare flop, which the
  scan stage had made untouchable like the rest of the island; the flops now
  stay open to the stitch, and only the other cells are held.
* The flow's constraint check after stitching stopped on ``u_lane2``'s
  ``scan_in[3]`` and ``scan_in[7]``, "a model cannot know that these pins
  switch as one": two chain segments ended on spare flops, whose D is tied
  low. The stitch (``flow/top/chains.tcl``, shared with the L, which has no
  spare flop at that step) now refuses a spare flop as a segment end.
* The floorplan check first read no pin edge for the lanes: the lane's LEF
  writes ``RECT`` with two spaces, which its pattern did not take. The pattern
  now takes any space; the L's checks give the same results.

Timing in the flow (R73)
------------------------

==================  ==========  ==========  =========================================
stage               setup (ps)  hold (ps)   note
==================  ==========  ==========  =========================================
placement           +75.6       n/a         10,916 cells, 3.32% of the rows
tree, after repair  +0.8        +7.0        clk_reg tree matched with 18 delay
                                            buffers (L: 14); 1,242 hold buffers
global route,       +24.9       -10.1       first routes over by 37,645 tracks
before its repair                           (L: 16,102), none after five passes
routed, extracted   +66.1       +9.6        14,536 cells, 0 router markers, 0
                                            wiring faults; 416,097 um of global
                                            routes
==================  ==========  ==========  =========================================

The rectangle's first global routes overflow 2.3 times as many tracks as the
L's. In the routed picture the strip's wires crowd the 78 um between the
buffer rows, where the output-word buses, the streamer's reads of all eight
buffers and the output pins meet; the L spreads them over the region under its
notch. Where exactly the first routes overflowed was not mapped. The router's own passes cleared the
overflow (congestion 0 on every layer) and detailed routing ended with no marker, so the
floorplan stood as derived. The clk_core registers' mean clock arrival is
about 100 ps later than in the L (the clk_reg aim is 674 ps against 574 ps),
with the root at the same place; setup is met with the repairs the L's scripts
already make.

Sign-off (R75)
--------------

The derivative's sign-off (R76) ends **SIGNOFF OPEN on levels only**: its
levels check reads the spare lane's run (R75), which ends OPEN on the lane's
mutant tool item (25 of 30), as at every lane revision (``signoff/pending``,
row ``ibwt_top-850-rect:levels:ibwt_lane``). 27 checks passed; lock (no
locked copy on a clean clone), frozen (a new build has no start), antenna
(the kit has no rules), rebuilt, faults and record do not apply.

==========================  =========================================================
check                       result (R76)
==========================  =========================================================
slack                       setup +73.6 ps (func, SS), hold +9.7 ps (func, FF); shift
                            setup +379.3 ps, hold +9.7 ps; every corner passes
clocks                      2,013 clock pins, worst clock slew 24.4 ps (limit 60)
goals                       3,443 bytes per 1,000 cycles (at least 2,900), die
                            199,982 um2 (at most 200,000), period 1.176 ns
power, IR                   397.25 mW; static drop 1.084% on VDD, 1.568% on VSS (the
                            top's share is 2%), worst at u_lane1's straps
drc, lvs, routing           258 rules, no marker; GDS equal to the database; 16,052
                            signal nets, none open, no short, none above M7
mutants                     28 of 30 (93.3%, bar 85%), control logic 18 of 20 (90%,
                            bar 70%)
coverage                    100% of lines and branches
bench, gatesim              16 of 16 and 24 of 24 items
equiv, rtl                  the synthesis at 1,176 ps (7,277 cells) against the RTL
                            patched by ECO 1 and ECO 2
size                        7,268 cells (buffers and ties aside; at most 42,000)
placement                   clean; farthest cell 12.42 um from a tap (at most 30)
==========================  =========================================================

The working build's own sign-off of the derivative was stopped after eight
minutes, to free the memory for the clean run; its ``--only
lock,design,slack,electrical`` run before it gave the same slack as R76. The
first run of the spare lane's sign-off in the working build (before R74) failed
its lock check only, because the derivative's locked limits file had not yet
been copied into the working tree; R74 ran after the copy (OPEN on mutants
only, the figures of R62).

Flat timing (R73)
-----------------

``make flat-timing-850-rect`` times the derivative's routed netlist with four
copies of the spare lane's routed netlist, each with its own parasitics, one
mode and corner a session, with the base constraints at 1,176 ps (setup
uncertainty 35.3 ps, the specification's 3%). The L's ECO 2 figures are from
the same script with the 850 MHz additions (36.6 ps of setup uncertainty).
All four runs pass.

==========================  ============================  ============================
mode, corner                derivative (setup/hold, ps)   850 MHz ECO 2 L
==========================  ============================  ============================
func, slow                  +66.1 / +37.5                 +70.7 / +29.2
func, fast                  +344.8 / +9.4                 +327.2 / +7.9
shift, slow                 +398.8 / +29.8                +291.9 / +29.2
shift, fast                 +763.5 / +9.4                 +703.4 / +7.9
==========================  ============================  ============================

Named path classes, worst path of each (``flat_<mode>_<corner>.named.txt``;
the L's from ``make flat-named-850-eco2``, where STOP_ON_ERROR and its copy
are the spare flops of islands 017 and 010):

=====================================================  ===============  ===============
class (func, slow corner, setup)                       derivative       850 MHz ECO 2 L
=====================================================  ===============  ===============
core reset (``u_reset``) to ``u_regs.lane_en[0]``      +158.7 ps        +70.7 ps
``in_tvalid`` to ``u_dist.in_tready``                  +127.0 ps        +81.3 ps
STOP_ON_ERROR flop, worst path from it                 +461.6 ps        +205.1 ps
the distributor's copy, worst path from it             +457.4 ps        +497.5 ps
west lanes' output words (``u_lane0``, ``u_lane2``)    +306.5 ps        +201.0 ps
east lanes' output words (``u_lane1``, ``u_lane3``)    +359.4 ps        +276.7 ps
=====================================================  ===============  ===============

=====================================================  ===============  ===============
class (func, fast corner, hold)                        derivative       850 MHz ECO 2 L
=====================================================  ===============  ===============
``in_tvalid`` to ``u_dist.in_tready``                  +65.7 ps         +70.4 ps
STOP_ON_ERROR flop, worst path from it                 +37.8 ps         +33.6 ps
the distributor's copy, worst path from it             +36.7 ps         +22.4 ps
west lanes' output words                               +125.1 ps        +172.2 ps
east lanes' output words                               +83.0 ps         +112.5 ps
=====================================================  ===============  ===============

The L's worst class, the core reset to ``u_regs.lane_en[0]``, gains 88 ps and
the west lanes' output words 105 ps. The register block's cells centre at
(386.5, 17.0) um against (412.5, 17.7) in the L, and the west lanes' words no
longer turn round an inner corner to buffers spread along the south edge; the
paths' own wire and cell delays were not taken apart further. The derivative's ten worst setup endpoints are the 32-bit ERROR_PAGES
counter's carry (+66.1 and +93.0 ps) and ``out_tready`` into the streamer's
skid registers (+97.2 to +100.4 ps); its ten worst hold endpoints are the
register port's inputs (+9.4 to +12 ps at the fast corner). The shift mode's
worst setup endpoints are the resets into their synchronizers.

Equivalence, scan, reset, function
----------------------------------

* ``make equiv-rect``: the routed netlist against the RTL patched by ECO 1 and
  ECO 2, with the lanes as black boxes: EQUIVALENT (exit 0, 4 s).
* ``make scan-shift-850-rect``: the top's 2,000 scan flops (1,976 of the
  design and 24 spare) on 8 chains, each exactly once, 250 a chain in the top
  and 3,126 with the four lanes, every chain true in polarity, shifted through
  the netlists; the spare lane's 5,752 chain flops as in release 1.3 (its 23
  spare flops stay off its chains, tied low). SCAN SHIFT PASS at both levels.
* ``make four-state-rect``: the reset bench on the routed netlists of the
  derivative and the spare lane passes every check but the two of the scan
  outputs, which a patched copy of the bench leaves out (a stitched scan
  output is the last flop of a chain and has no functional reset). With the
  unpatched bench the run fails at core cycle 21 on ``lane scan_out is
  xx1xx10x``. After the reset, four pages pass through (out at core cycles
  6,665 to 7,826) with every control output known.
* ``make check-rect-lane``: the spare lane's final DEF, netlist and GDS equal
  release 1.3's SHA-256; with one sum changed in a copy of the list, the
  check fails and names the file.
* ``make check-power-sources-rect``: the committed feed points equal the built
  grid's; with one point moved in the committed file it fails.
* The named path classes (``flow/top/flat_named.tcl``) stop when a class's
  cells are not found: on the L's ECO 2 top, before the STOP_ON_ERROR flops'
  names could be given, the run failed with ``no cell is named
  u_regs.stop_on_error...`` rather than report an empty class.

Beside the L
------------

============================  =========================  =========================
figure                        derivative (R76)           850 MHz ECO 2 L (R64)
============================  =========================  =========================
site                          505.926 x 395.280 um,      L in 638.496 x 395.280 um,
                              199,982 um2                252,385 um2 box (about
                                                         207,000 drawn)
top cells at synthesis        7,277 (at 1,176 ps)        7,491 (at 1,219.5 ps)
top cells routed              14,536 (336 spare)         15,053 (325 spare, 162 of
                                                         ECO 1)
standard-cell area            1,847.58 um2               1,871.45 um2
wire length                   387,456 um                 461,101 um
worst setup (SS, func)        +73.6 ps                   +73.1 ps
worst hold (FF)               +9.7 ps                    +7.6 ps
power                         397.25 mW                  397.25 mW
static IR drop (top share)    1.568% VSS, 1.084% VDD     1.58% VSS, 1.08% VDD
router markers, DRC           0, clean                   0, clean
scan chains with the lanes    8 x 3,126                  3,118 to 3,152
============================  =========================  =========================

The routed counts are the placed standard cells of each final DEF, taps and
fill aside. The derivative's wires are 16% shorter in all.

What failed or went unchecked
-----------------------------

* No level is signed off. The derivative ends OPEN on its levels check, which
  waits on the spare lane's mutant tool item; every other check passed.
* The release 1.3 databases rebuilt to their SHA-256 from a clean clone of
  4f33dd5 (``sha256_4f33dd5.txt``). The spare-cell part of ``make signoff``
  then ran on a clean clone of the release candidate 3963219 (R77 to R79, 129
  minutes, exit 0) with every figure and verdict of R62 to R64 and every
  SHA-256 of ``sha256_1cddd1a_spare.txt``. The release 1.2 part (about 330
  minutes) has still to run on a clean clone of it, for the verdicts of the
  eight configurations of release 1.2 on that commit.
* CI does not build the derivative (about two minutes more than its 20-minute
  limit allows with a margin); ``make signoff-rect`` runs its placement,
  floorplan check and early sign-off.
* The spare flops of the derivative are not dont-touch, so repair could size
  them; none was sized in R73.
* The reorder's two control islands ended 25 and 37 um from its routed
  centre, further than the other control islands (3 to 13 um), because the
  trial placement that placed them put the reorder further west.
* The four-state reset check of the netlists leaves out the scan outputs'
  known-level checks; nothing checks that the scan outputs settle in the
  functional mode, which the specification does not ask.
* The peak memory of the part is the machine's memory in use, sampled every
  10 s, not the part's own processes; it ran alone but for CI during its first
  17 minutes, before the peak.

Report excerpts
---------------

The derivative's sign-off (R76), as the run printed it:

::

    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  rtl          6 of 6 items passed, 77 s
    PASS  bench        16 of 16 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 345 s
    PASS  placement    4 of 4 items passed, 640 s
    PASS  lvs          7 of 7 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 771 s
    PASS  crossings    7 of 7 items passed, 1066 s
    PASS  parasitics   3 of 3 items passed, 1182 s
    PASS  electrical   13 of 13 items passed, 1183 s
    PASS  slack        36 of 36 items passed, 1183 s
    PASS  corners      11 of 11 items passed, 1183 s
    PASS  grid         7 of 7 items passed, 1350 s
    PASS  clocks       16 of 16 items passed, 1520 s
    PASS  constrained  19 of 19 items passed, 1520 s
    PASS  sdc          21 of 21 items passed, 1520 s
    PASS  exceptions   3 of 3 items passed, 1520 s
    PASS  power        4 of 4 items passed, 1668 s
    PASS  macros       11 of 11 items passed, 1725 s
    PASS  ir           2 of 2 items passed, 2252 s
    PASS  routing      6 of 6 items passed, 2629 s
    PASS  drc          3 of 3 items passed, 2780 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN ibwt_top-850-rect (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its levels item, and the floorplan check's chain items on the placed database (R73):

::

    fail ibwt_lane: build/signoff/ibwt_lane-850-spare.full/report.json says OPEN [open: the rectangular
         derivative runs with the spare lane, whose run ends SIGNOFF OPEN on its mutant score (83.3%), so
         the derivative cannot pass its levels check]
    PASS every flop is a scan flop (2000 scan flops, 0 plain)
    PASS the chains hold 2000 of 2000 scan flops
    PASS 24 of 24 spare flops have their SI on a chain
