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
at +9.7 ps with another placement. The mend, a hold repair of the routed
derivative in a session with the fast corner alone and a margin for the
4 ps between that session and the sign-off, has not been written or run.

What was not run
----------------

* The sign-offs of the 850 MHz spare, 1 GHz and 1 GHz ECO 1 tops with the
  flop. Their equivalence (but the spare top's), flat timing and scan shift
  passed on the clone.
* The derivative's hold repair, and so its sign-off with it.
* The bench's new cases on gate-level netlists, beyond the sign-off's own
  gatesim check at the six tops above, and the ECO benches' mutants beyond the
  sign-off's.
