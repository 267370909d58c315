Register port: the third request flop
=====================================

A write raised just after ``rst_reg_n`` fell was performed, although the
port specification ("Register port reset alone") says that ``reg_req`` is
ignored while ``rst_reg_n`` is low. This record gives the cause, the test
that shows it, the mend in the RTL, the ECO that carries the mend into every
routed L top, the new run of the rectangular derivative, and the sign-off of
each revision.

Cause
-----

``u_reg_if`` registered ``reg_req`` in ``request_early`` and passed it on in
``request``, which the core synchronizes. Let F0 be the first ``clk_reg`` edge
at which ``rst_reg_n`` is low. A request raised before F0 is taken into
``request_early`` at F0 and into ``request`` at F0+1. The port reset comes
through the two-flop synchronizer in ``u_reset`` and first clears these flops
at F0+2, so ``request`` stayed high for one ``clk_reg`` period, about eight
core cycles. The core synchronized it and performed the access while the
``clk_reg`` side was already in reset. A request held through the reset was
then performed a second time after F1, once ``armed`` was set again. The head
comment of the module, which said that the reset always catches a request
before the core can see it, was one cycle out.

Test
----

Two cases were added to ``test=register_reset`` of the testbench (the bench's
run list is fixed by the design description, so both run inside that test).

* Case 1, every bench: with SHORT_PAGE set on an idle block, a write of 0x0 to
  CTRL or of 0x7 to ERROR is raised 0.3 to 2.3 ns after ``rst_reg_n`` falls,
  dropped 0.5 to 3.5 ``clk_reg`` cycles after F0, and ``rst_reg_n`` rises 2 to
  5 edges later. 24 trials: the 16 corners, then 8 random points from the
  run's seed. No ``reg_ack`` may rise, and CTRL must read 0xF1 and ERROR 0x1.
* Case 2, the FIRST_ERROR bench (made by the ECO 1 bench patch, and so also
  the ECO 2 bench): a write of 0x1 to ERROR is held through the reset while a
  page with ``in_tlast`` on beat 2 is pushed. The write must be acknowledged
  after F1 and performed once, so ERROR reads 0 and FIRST_ERROR keeps the older
  page. 4 trials.

The bench step of the sign-off command, run on the RTL before the mend
(commit fcbe49f with the module of be47e00), failed each bench::

    FAIL  bench        15 of 16 items passed, 28 s
      fail run/test=register_reset: BENCH FAIL CTRL reads 0x00000000 after a
      write of 0x0 to CTRL raised 0.3 ns after rst_reg_n fell, dropped 5.0 ns
      after F0, with rst_reg_n rising 2 edges later, expected 0x000000f1

The same line ended the ECO 1 bench (core cycle 26,300) and the ECO 2 bench
(26,580). A bench stops at its first failure, so the ERROR write and case 2
were each seen failing in a copy of the bench that started at that trial::

    BENCH FAIL ERROR reads 0x00000000 after a write of 0x7 to ERROR raised
      0.3 ns after rst_reg_n fell, dropped 5.0 ns after F0, with rst_reg_n
      rising 2 edges later, expected 0x00000001
    BENCH FAIL FIRST_ERROR reads 17 after a clear of SHORT_PAGE raised 0.3 ns
      after rst_reg_n fell and held through the reset, in which page 17 was
      pushed, expected 2

Mend
----

``request_middle`` now stands between ``request_early`` and ``request``, and
the port reset clears all three. A request first seen at F0 has reached
``request_middle`` when the reset arrives at F0+2, and never reaches the core.
The acknowledge comes one ``clk_reg`` cycle later than before: five cycles
after the first edge with ``reg_req`` high, against the specification's eight.

=====================================  ===============  ===============
bench with the mended RTL              before the mend  after the mend
=====================================  ===============  ===============
base bench, items passed               15 of 16         16 of 16
``test=register_reset``, simulated     0.13 s           0.40 s
ECO 1 bench, items passed              15 of 16         16 of 16
ECO 2 bench, items passed              15 of 16         16 of 16
lines, branches (base)                 686, 310         686 of 686, 310 of 310
mutants (base)                         28 of 30         29 of 30
control mutants (base)                 not recorded     18 of 20
=====================================  ===============  ===============

The before column of the mutants is the sign-off's figure for the 820 MHz top
in release 1.3 (93.3%), whose records do not give its control count. The three survivors after the mend are mutants 13
(``ibwt_event_counter.v`` line 22), 95 (``ibwt_streamer.v`` line 137) and 98
(``ibwt_symbol_feed.v`` line 55).

ECO on the routed L top
-----------------------

Every L revision is built on the routed 820 MHz top, so the mend goes in once,
as a functional ECO on that database (``eco/request_stage.tcl``), and every
later stage starts from it. The layout itself is still made from the module
with two request flops: the top's synthesis reads a copy of the RTL with
``eco/request_stage_rtl.patch`` taken back out. That synthesis, the placement
and the route are the same as in release 1.3 (the route's DEF and netlist,
now ``6_route``, equal release 1.3's ``7_route.def`` and ``final.v`` byte for
byte).

The ECO adds ``u_reg_if.request_middle$_SDFF_PP0_`` (SDFHx1) beside
``request``, on ``request``'s ``clk_reg`` leaf and scan enable and stitched
just ahead of it, with the old next-state net of ``request`` on its D. One
NOR2 of the synchronized port reset (the synchronizer's QN net) and the new
flop's QN gives ``request`` its new next state::

    added   SDFHx1_ASAP7_75t_R   u_reg_if.request_middle$_SDFF_PP0_
    added   NOR2x1_ASAP7_75t_R   eco_request_next
    request_stage: 2 instances changed, 0 of them moved

No start cell moved or was resized, and the router left no marker. The
chain that holds ``request`` is one flop longer, and its polarity flips,
since SDFHx1 shifts out QN.

==========================================  ===========  ==========
ECO's own timing (extracted, ps)            before       after
==========================================  ===========  ==========
setup, functional, slow                     +88.5        +88.5
hold, functional, fast                      +8.0         +7.6
into ``request_middle``, hold               n/a          +20.1
``request_middle`` to ``request``, hold     n/a          +22.4
into ``request_middle``, setup              n/a          +9,378.7
==========================================  ===========  ==========

Hold of the top fell by 0.4 ps, at ``reg_addr[5]`` into
``request_word[3]``: the new sink on the ``clk_reg`` leaf makes that leaf a
little later. The 850 MHz round again found nothing to repair. The 1 GHz
top's rounds changed 631 and 86 instances (84 in release 1.3), ECO 1 added
its 162 cells to both tops, the spare stage its 325 cells, and ECO 2 wired
the same spare cells, all on the changed top.

``make equiv-request-stage`` proves the ECO's netlist equal to the RTL
(EQUIVALENT, exit 0), with the hints of the RTL's own synthesis. The route
before the change against the same RTL ended NOT-EQUIVALENT, first at
``in_tready``, with 2,597 registers left without a partner. The 850 MHz and
1 GHz rounds, both ECO 1 tops, the ECO 2 top and the derivative were proved
equal to their RTL in the same working build (twelve EQUIVALENT verdicts).

Rectangular derivative
----------------------

The derivative is synthesized from the RTL patched by ECO 1 and ECO 2, so a
new run of its flow carries the flop with no ECO. Its synthesis, placement
and route were made again (R81), with the same floorplan, pins and spare
islands (24 islands, 336 cells, 36.04 um2, 24 flops on the chains):

==================================  ==============  ==============
derivative, flow's own figures      R73 (3963219)   R81 (44c5ba9)
==================================  ==============  ==============
cells, routed                       14,536          14,200
flops of the top                    2,000           2,001
setup, functional, slow (ps)        +66.1           +129.0
hold, fast (ps)                     +9.6            +8.2
wire (um)                           387,456         383,683
router markers                      0               0
==================================  ==============  ==============

Clean clone
-----------

A clean clone of 44c5ba9 with an empty HOME (2026-12-25, from 16:18) built
every level of the eight revisions in 532 s, all 36 final DEF, netlist and
GDS files equal to the working build's (``sha256_44c5ba9.txt``; the lanes'
equal release 1.3's). It then ran three streams: the lanes' sign-offs in
turn, the project's own checks (``make -k``, all passed, 16:50 to 17:11), and
the top sign-offs, alone until 18:48 and then two at a time, started at least
35 minutes apart so that their memory peaks fall apart (peak in use 37.3 GB,
sampled every 10 s).

Own checks on the clone (the derivative's named path classes are in its
flat timing's report):

===========================  ==============  =================================  ============
top                          equivalence     flat func setup (slow) / hold      scan shift
                                             (fast), all four runs pass (ps)
===========================  ==============  =================================  ============
820 MHz                      EQUIVALENT      +95.9 / +7.4                       all chains
850 MHz                      EQUIVALENT      +68.6 / +7.4                       all chains
1 GHz (both rounds)          EQUIVALENT      +19.1 / +7.4                       all chains
850 MHz ECO 1                EQUIVALENT      +70.8 / +7.4                       all chains
1 GHz ECO 1                  EQUIVALENT      +19.1 / +7.4                       all chains
850 MHz spare                sign-off only   +70.8 / +7.4                       all chains
850 MHz ECO 2                EQUIVALENT      +70.9 / +7.4                       all chains
rectangular derivative       EQUIVALENT      +119.5 / +8.1                      all chains
===========================  ==============  =================================  ============

Release 1.3's flat figures were +95.9, +68.6, +19.1, +70.0, +19.1, +70.6 and
+70.7 ps of setup and +7.9 to +8.0 ps of hold; the derivative's R76 run gave
+66.1 / +9.4 ps. Hold fell by about 0.5 ps at every L top, at the port inputs
of the register port that the new ``clk_reg`` sink makes a little later. The
spare top has no equivalence job of its own: its islands are unconnected, and
the sign-off's equiv check judges it. The derivative's named classes at the
slow corner: core reset to ``u_regs.lane_en[0]`` +344.5 ps, west lanes' output
words +280.8 ps, STOP_ON_ERROR flop +478.9 ps, ``in_tvalid`` to
``u_dist.in_tready`` +205.9 ps.

Sign-off
--------

Each run is ``signoff run CONFIG -j 6 --record`` on the clone.

=====  =====================  =======  ==========  =========  ========  ========  ======  ====================================
run    configuration          minutes  setup (ps)  hold (ps)  mutants   power mW  IR      verdict
=====  =====================  =======  ==========  =========  ========  ========  ======  ====================================
R82    lane                   23       +168.9      +15.0      25 of 30  85.77     0.50%   OPEN (mutants)
R83    lane 850               23       +125.4      +15.0      25 of 30  88.02     0.52%   OPEN (mutants, frozen)
R84    lane spare             21       +125.4      +14.7      25 of 30  88.06     0.52%   OPEN (mutants)
R85    lane 1000              21       +27.5       +15.2      25 of 30  103.03    0.61%   OPEN (mutants)
R86    top                    77       +113.2      +7.6       29 of 30  396.47    1.58%   OPEN (levels)
R87    top 850                62       +71.4       +7.6       29 of 30  397.19    1.58%   OPEN (frozen, levels)
R88    rectangular            53       +136.3      -5.2       29 of 30  397.40    1.568%  FAIL (slack), OPEN (levels)
R89    ECO 2 top              55       +71.8       +7.6       29 of 30  397.25    1.58%   OPEN (levels)
R90    ECO 1 top 850          58       +73.3       +7.6       29 of 30  397.23    1.58%   OPEN (levels)
=====  =====================  =======  ==========  =========  ========  ========  ======  ====================================

Every other check of these runs passed: equiv (the final netlist against the
RTL's own synthesis at the L tops, and against the derivative's synthesis),
rtl, gatesim on both netlists with the new trials, DRC, LVS, IR, power,
routing, clocks, crossings and the rest. Coverage stayed at 100% of lines and
branches, and throughput at 3,443 bytes per 1,000 cycles. The lanes repeat
R65 to R70 and R62 in every figure but power, which moved by at most 0.02 mW
with the bench's new activity. Against R66 and R68, the L tops gained 0.45 um2
of cell area and the mutant that the new trials catch, and lost 0.05 ps of hold
(0.007634 to 0.007588 ns). The ECO 2 top (against R64) lost 1.3 ps of
setup, to +71.8 ps, kept its hold of +7.6 ps, and gained the two cells and
the same mutant; its frozen check against the spare top passed, as in R64.
The 850 MHz ECO 1 top (against R71) is at +73.3 ps of setup (+73.5) and
+7.6 ps of hold. The spare, 1 GHz and 1 GHz ECO 1 tops were not signed off
on this clone before this record was written, and their rows in
``signoff.csv`` are still those of release 1.3. The lane's mutant tool item and the 850 MHz frozen
tool item were tried again in R82 to R85 and R83 and R87, with the same result
as before (``signoff/pending``).

The derivative's new run fails the slack check::

    FAIL  slack        34 of 36 items passed, 2261 s
      fail hold/func/FF: -0.005181 ns (at least 0), in_tdata[3] to
      u_dist.beat_data[3]$_DFFE_PP_/D; 2 of 5651 endpoints miss, by
      0.005963 ns in all
      fail hold/shift/FF: the same two endpoints

The input delay refers to the mean arrival of ``clk_core`` (0.3026 ns at the
fast corner in the sign-off's path), and ``u_dist.beat_data`` is clocked
through the distributor's clock gate at 0.3694 ns, so the port path must
carry 67 ps of delay; it has three hold buffers already. The route stage read
+8.2 ps of worst hold with both corners in one session. The same routed
database timed in a session with the fast corner alone reads -0.84 ps on
``u_dist.beat_data[3]`` and +2.77 ps on ``u_dist.beat_data[35]``, so the
stage's figure is about 9 ps optimistic on these paths, and the sign-off reads
them a further 4.3 and 3.6 ps worse. The first run (R76) had passed the same check
at +9.7 ps with another placement. The hold stage below (R91) mends it.

Derivative's hold stage
-----------------------

The derivative's route stage now saves its database as ``6_route`` (its DEF is
byte for byte the ``7_route.def`` of R81), and a hold stage follows
(``flow/rect/hold.tcl``, ``make hold-rect``; the design specification's
section "Hold after routing"). It reads the route with the fast views alone
(the kit's fast cells, the macros and the spare lane's fast view), so no
figure of the slow corner enters the session, and puts one BUFx2 in front of
the pin of every functional-mode endpoint under 12 ps, in passes. The new
buffers are legalized with every other cell LOCKED, only their nets are
routed again, and the database is extracted again after each pass. A second
session with the slow views alone stops the stage if setup of either mode is
below zero. R91 is the stage in the working tree of 4edbeda::

    before func_fast hold: worst -0.84 ps, total negative -0.84 ps, 64 endpoints under 12.0 ps
    Hold pass 1: 64 buffers, worst functional hold at the fast corner 11.01 ps
    Hold pass 2: 1 buffers, worst functional hold at the fast corner 12.06 ps
    after func_fast hold: worst 12.06 ps, total negative 0.00 ps, 0 endpoints under 12.0 ps
    Hold stage: 65 cells added, hold at the fast corner 12.06 ps
    after func_slow setup: worst 102.27 ps, total negative 0.00 ps, 0 endpoints under 12.0 ps
    after shift_slow setup: worst 495.87 ps, total negative 0.00 ps, 0 endpoints under 12.0 ps

The 64 endpoints of pass 1 are 17 ``in_tdata`` and 13 ``out_tready`` paths,
11 from the register port's inputs, 2 from ``scan_in``, 19 scan inputs
between the distributor's registers, the spare flop ``spare_020_dff`` into
the next flop's scan input, and one word input of ``u_out_buf_0``. No start
cell moved or changed master, the router left no marker in either pass, and
the wiring check found no fault. Setup fell from +129.0 ps (the route stage,
both corners loaded) to +102.3 ps (slow corner alone), on ``in_tvalid`` into
``u_dist.beat_data[3]``, whose path now carries two of the new buffers.

``make picture-hold-rect`` marks the 65 buffers on the routed derivative
(``doc/images/ibwt_top_850_rect_hold.png``): along the band at the input
ports and the distributor, at the register port in the south, and at the
streamer by the east edge.

Second clean clone
------------------

A clean clone of 4edbeda with an empty HOME (2026-12-25, from 21:12) built
every level of the eight revisions in 487 s. The 33 final files of the L
revisions equal those of 44c5ba9, and the derivative's three are new and
equal the working build's (``sha256_4edbeda.txt``). The derivative's own
checks then all passed on that clone (21:20 to 21:23, ``make -k -j1``):
``spef-rect``, ``equiv-rect`` (EQUIVALENT), ``flat-timing-850-rect``,
``scan-shift-850-rect`` (every chain), ``four-state-rect``,
``check-floorplan-rect``, ``check-floorplan-rect-bad`` (fails on
``out_tvalid`` moved south, as it must), ``early-rect``,
``check-power-sources-rect`` and ``check-rect-lane``.

=========================================  ==================  ==================
derivative, flat timing (ps)               44c5ba9             4edbeda
=========================================  ==================  ==================
func, slow: setup / hold                   +119.5 / +17.4      +101.6 / +37.4
func, fast: setup / hold                   +358.6 / +8.1       +344.0 / +12.0
shift, slow: setup / hold                  +494.9 / +17.4      +495.2 / +37.4
shift, fast: setup / hold                  +799.6 / +8.1       +799.4 / +12.0
=========================================  ==================  ==================

The project's flat timing had read the two failing paths of R88 above
+9.5 ps (they were not among its ten worst hold endpoints), where the sign-off
read -5.2 ps: its input delays refer to the mean arrival of ``clk_core`` over
the flat netlist, lanes included, which is later than the sign-off's. Its
figures at the input ports are therefore not a stand-in for the sign-off's.

Sign-off, second part
---------------------

R92, R95 and R96 ran on the clone of 44c5ba9, whose 33 final files of the L
revisions equal 4edbeda's, so they judge the same databases; R93, R94 and
R97 ran on the clone of 4edbeda. Two tops ran at a time, started at least
35 minutes apart; with a lane sign-off beside them the machine reached
45.4 GB in use (sampled every 10 s, at 21:54), near its 47 GB.

=====  =====================  =======  =======  ==========  =========  ========  ========  ======  ====================================
run    configuration          clone    minutes  setup (ps)  hold (ps)  mutants   power mW  IR      verdict
=====  =====================  =======  =======  ==========  =========  ========  ========  ======  ====================================
R92    top spare              44c5ba9  63       +72.8       +7.6       29 of 30  397.25    1.58%   OPEN (levels)
R93    lane spare             4edbeda  19       +125.4      +14.7      25 of 30  88.06     0.52%   OPEN (mutants)
R94    rectangular            4edbeda  59       +105.6      +7.0       29 of 30  397.40    1.568%  OPEN (levels)
R95    ECO 1 top 1000         44c5ba9  60       +37.1       +7.6       29 of 30  456.01    1.81%   OPEN (levels)
R96    top 1000               44c5ba9  51       +37.1       +7.6       29 of 30  455.96    1.81%   OPEN (levels)
R97    lane 850               4edbeda  32       +125.4      +15.0      25 of 30  88.02     0.52%   OPEN (mutants, frozen)
=====  =====================  =======  =======  ==========  =========  ========  ========  ======  ====================================

Every other check of these runs passed: equiv (the spare top's too, which has
no job of the project's own), rtl, gatesim, DRC, LVS, IR, power, routing,
clocks, crossings and the rest. Coverage stayed at 100% of lines and branches,
and throughput at 3,443 bytes per 1,000 cycles. The lanes (R93, R97) repeat
R84 and R83 in every figure, and their tool items ended as before
(``signoff/pending``). Against release 1.3, the spare top (R63) is at +72.8 ps
of setup (+72.7), the 1 GHz ECO 1 top (R72) at +37.1 ps (+35.6), and the 1 GHz top (R70) at +37.1 ps (+36.4), where the frozen
check against the 820 MHz top passed again. Each holds +7.6 ps and catches 29 of 30 mutants (28 before).

The derivative (R94) passes the slack check that R88 failed::

    PASS  slack        36 of 36 items passed, 1645 s
    SIGNOFF OPEN ibwt_top-850-rect (not signed off): 27 passed; open: levels;
      not applicable: lock, frozen, antenna, rebuilt, faults, record

Its worst hold endpoint at the fast corner (``timing/func/FF/hold.rpt``)::

    Startpoint: in_tdata[24] (input port clocked by clk_core)
    Endpoint: u_dist.beat_data[24]$_DFFE_PP_
                                            0.0070   slack (MET)

The hold stage's session read at least 12.06 ps on every functional endpoint,
so the sign-off reads this one about 5 ps lower, against the 4.3 ps of R88's
worst path that the margin was set from. Setup is +105.6 ps (R88: +136.3 ps),
on the input path that carries two of the new buffers; the routed top has
14,265 cells (14,200 in R88, and the 65 buffers) and 1,829.6 um2 of cell
area.

What was not run
----------------

* The bench's new cases on gate-level netlists, beyond the sign-off's own
  gatesim check at every top, and the ECO benches' mutants beyond the
  sign-off's.
* The L tops' sign-offs were not run on the clone of 4edbeda; their final
  files equal those of 44c5ba9, which R86, R87, R89, R90, R92, R95 and R96
  judged.
