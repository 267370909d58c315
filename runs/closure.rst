Closure of the 820 MHz revision (R17 to R24)
============================================

The 820 MHz revision was open on one figure, the lane's mutant score of 83.3%
(25 of 30 caught, 85% wanted), and through it on the top's levels check. This
record gives what each surviving mutant was met with, and the whole runs of a
clean rebuild.

Surviving mutants
-----------------

The specification now states the lane's memory accesses (*Fluorite-IBWT port
and register specification*, sections "Memory accesses", "Reset at the lane"
and "Scan shift"), and leaves the order of the chaser's two slots free
(section "Requests that meet"). Three kinds of test were tried against the
five survivors, each on scratch copies of the RTL with the mutation made by
hand:

1. Port-level runs of the top testbench, among them the new ``test=shift``,
   which shifts for 300 cycles in mid-traffic and 40 at rest, applies both
   resets and sends pages that must come out right. It failed as it should
   with the core reset left out, and passes on the RTL and on both netlists.
2. A monitor of every macro enable of each lane, checked against the
   specification's access counts per page, against ``scan_en`` and against
   the lane's reset (``tb/lane_macro_watch.sv``, ``make macro-watch``). The
   sign-off's bench may not reach inside the DUT ("bench/inside" in its design
   check), and its mutant runs flatten the lane, so the monitor cannot count
   there. It runs as a check of the project's own, in CI and ``make signoff``.
3. Reset pulses and shifts aimed at ``slot_b_valid``, which every lane reset
   of at least 16 cycles clears through the flops around it.

==  ===========================================  ================================  =====================================
#   mutant                                       port-level runs (1, 3)            monitor (2)
==  ===========================================  ================================  =====================================
3   chaser: bit 0 of ``pointer + 3`` stuck at    not caught                        not caught: the grant moves from
    0, the fourth search step of slot A                                            slot A to slot B, same banks
6   loader: count-table clear stuck at 1         not caught                        caught in 12 of 12 runs ("count table
                                                                                   0 word 0 cleared 2 times in a load")
12  page-buffer enable without ``scan_en``       not caught                        caught in ``test=shift`` ("macro
                                                                                   enabled while scan_en is high")
17  bank 11 enable stuck at 1                    not caught                        caught in 12 of 12 runs ("macro
                                                                                   enabled after the first cycle of
                                                                                   the lane's reset")
26  ``slot_b_valid`` without its reset           not caught                        not caught: nothing that reaches a
                                                                                   macro or a port reads it first
==  ===========================================  ================================  =====================================

The sign-off's score is therefore unchanged at 25 of 30 (83.3%) before and
after, and stands in ``signoff/pending`` with the attempts. Each survivor
leaves every port unchanged under the inputs that the specification allows.
The chaser mutant was earlier described as the third search step; the drawn
mutation is on the ``pointer + 3`` term, the fourth, and a hand copy on the
third step fails ``test=one_lane`` on latency. The top's score is 93.3% (28 of
30), and coverage is 100% of lines and branches at the lane and 100% and 100%
at the top, with ``test=shift`` taking the top's last branch.

Whole runs from a clean clone
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 13619c5 with an
empty HOME, from 01:43 to 02:53 (70 minutes), and ended ``make signoff: every
step passed`` (exit 0). It built both levels to GDS, ran the sign-off of the
820 MHz levels (R17, R18) beside the 850 MHz revision's rounds and runs (R19,
R20), and then the project's own checks. The verdict lines::

    SIGNOFF OPEN ibwt_lane (not signed off): 26 passed; open: mutants
    SIGNOFF OPEN ibwt_top (not signed off): 27 passed; open: levels
    SIGNOFF OPEN ibwt_lane-850 (not signed off): 26 passed; open: mutants, frozen
    SIGNOFF OPEN ibwt_top-850 (not signed off): 27 passed; open: frozen, levels

No level is signed off. What stays open is the lane's mutant score and, at
850 MHz, the frozen check, which stops on a round that changed nothing (a tool
item, ``eco_850.rst``); each top waits on its lane through ``levels``.

The figures of R17 and R18 are those the README gave for R11 and R12, to the
last digit. The databases are rebuilt exactly: the lane's final DEF, netlist
and GDS and the top's final DEF have the same SHA-256 as the builds that R11
and R12 judged. The top's GDS differs only in the dates of its library and
cell headers (one BGNLIB and 194 BGNSTR records, compared record by record),
which the top's GDS merge writes afresh.

=================================  ==============  ==============  ==============  ==============
figure                             lane R17        top R18         lane-850 R19    top-850 R20
=================================  ==============  ==============  ==============  ==============
setup slack, SS (ps)               +168.9          +113.2          +125.4          +71.4
hold slack, FF (ps)                +15.0           +7.6            +15.0           +7.6
static IR drop                     0.50%           1.58%           0.52%           1.58%
power (mW)                         85.8            396.5           88.0            397.2
mutants, control mutants           83.3%, 95.0%    93.3%, 90.0%    83.3%, 95.0%    93.3%, 90.0%
lines, branches                    100%, 100%      100%, 100%      100%, 100%      100%, 100%
DRC, LVS, router markers           clean, 0        clean, 0        clean, 0        clean, 0
=================================  ==============  ==============  ==============  ==============

The project's own checks in the same call all passed: flat timing at both
periods (worst setup +95.9 ps at 820 MHz and +68.6 ps at 850 MHz, worst hold
+8.0 ps at both), the ECO limits of both rounds, the equivalence of both
rounds with the RTL, the scan shift through every chain of both levels, the
floorplan checks, the four-state reset check and the macro monitor.

Sign-off analysis of the lane's survivors, route hook, release 1.1 (R21 to R24)
-------------------------------------------------------------------------------

The sign-off's mutant check replaces a survivor that its own analysis shows
to change no output, or to change only a RAM's pins in the ways its help
names ("set aside"), and counts one that stays undecided as a survivor. The
logs of the lane's whole run R17 (``mutants/proofs/`` under the run's output)
were read for each survivor: ``proofN.log`` is the equivalence proof and
``spreadN.log`` the set-aside analysis.

==  ===========================================  ==============================  ==============================  ===========
#   mutant                                       proof                           set-aside analysis              verdict
==  ===========================================  ==============================  ==============================  ===========
3   chaser: bit 0 of ``pointer + 3`` stuck at 0  no output failed in 7 frames,   stopped at 15 s of CPU, no      undecided
                                                 stopped at its 8-frame bound    verdict
6   loader: count-table clear stuck at 1         differs in frame 3              the difference spreads          decided,
                                                                                 (frame 3)                       survives
12  page-buffer enable without ``scan_en``       differs in frame 3              the difference spreads          decided,
                                                                                 (frame 266)                     survives
17  bank 11 enable stuck at 1                    the RAM pins differ in frame 0  stopped at 15 s of CPU, no      undecided
                                                                                 verdict
26  ``slot_b_valid`` without its reset           no output failed in 7 frames,   stopped at 15 s of CPU, no      undecided
                                                 stopped at its 8-frame bound    verdict
94  control: count-table read enable without     no output failed in 7 frames;   the difference spreads          decided,
    ``scan_en``                                  the search after it was         (frame 266)                     survives
                                                 stopped with no verdict
==  ===========================================  ==============================  ==============================  ===========

The sign-off's help gives ``patience = N`` at the top of a configuration to
multiply every tool's time-out on a large design. The lane's mutant check was
run alone (``--only mutants``, an output folder of its own, eight jobs) from a
scratch configuration, not committed, that held the lane's configuration and
``patience = 40``. Every command line that the check wrote was byte for byte
the one of the run without it: each set-aside analysis still runs under
``prlimit --cpu=15`` and each proof under ``--cpu=20``, with the same frame
bound. The logs ended as before, survivors 3, 17 and 26 again without a
verdict, and the score was again 25 of 30, in 130 s against 120 s for the
same check without patience. (A first try put ``patience`` in a file that
included the lane's configuration; the second put it at the top of a copy of
the configuration itself, which ``signoff validate`` accepted. Both wrote the
same command lines as a run without it.) Since no patience changes what the
analysis does, none is set in ``signoff/ibwt_lane.toml`` or ``signoff/ibwt_lane-850.toml``, and the lane's
mutant rows in ``signoff/pending`` now start with ``tool:``. They say which
survivors the analysis decided (6 and 12, and 94 of the control draw, which
passes at 19 of 20), which it did not (3, 17, 26) and at what patience. One of
the three set aside and its replacement caught would give 26 of 30, the bar.
Survivors 6 and 12 stay the project's: the stuck clear acts only in the load
phase, where it writes zeros again into count-table words that the same load
has cleared, and the extra page-buffer reads fall inside a scan shift, after
which the specification drops every page ("Scan shift"). No port test within
the specification was found for them; the project's macro monitor catches
both, and 17, on hand-mutated copies, but cannot count in the sign-off.

Score before and after: the lane 83.3% (25 of 30) in both configurations,
the control draw 95.0%; the top 93.3%. The mutant check's time and CI's
time, each on a clean clone with an empty HOME, as the runs' logs give them:

============================  ======================  ======================
run                           lane mutants            ``make ci``
============================  ======================  ======================
CI of 139e3bd (release 1.0)   116 s                   9 min 34 s
CI of 7e60c09                 147 s                   10 min 33 s
CI of 1d2e6b4                 122 s                   9 min 10 s
============================  ======================  ======================

The configuration of the check is the same in both runs, so the times differ
by the run and not by the check. CI keeps its scope, bench, coverage and mutants at both
levels, within its 20-minute aim.

The router's own commands
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/top/route.tcl`` called two commands of the router's own, not
OpenROAD's: the repair on extracted wires and the wiring check. They now live
in ``tools/top_route.tcl``, a route hook that the stage sources through ``FLOW_ROUTE_HOOK`` (set by
``flow/flow.mk`` for that stage and part of its content stamp); the route
script fails when the variable names no readable file, or when the file
lacks either procedure (both seen on a scratch build folder). No other layout
script or ECO round uses a command of the router's own (every name in the
router's own list was searched for outside ``tools/``). The stage was run
again from the unchanged clock-tree database:

==================  ====================================================================
file                SHA-256 before and after the move
==================  ====================================================================
``final.def``       ``2f891751249698cf46ec5b6f4c0ce2710ebf46b0bdb3e42d9114a5b7045a890b``
``final.v``         ``1d2e64a4395faed0bfac932c1babc0ddc2d23b60a900521ff1bf453e3f16dd77``
==================  ====================================================================

Whole runs from a clean clone, and their times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 7e60c09 (the
route hook and the new pending rows) with an empty HOME and an empty build
folder, from 06:48 to 07:54 (65 minutes), and ended ``make signoff: every step
passed`` (exit 0). These are runs R21 (lane), R22 (top), R23 (lane-850) and
R24 (top-850)::

    SIGNOFF OPEN ibwt_lane (not signed off): 26 passed; open: mutants
    SIGNOFF OPEN ibwt_top (not signed off): 27 passed; open: levels
    SIGNOFF OPEN ibwt_lane-850 (not signed off): 26 passed; open: mutants, frozen
    SIGNOFF OPEN ibwt_top-850 (not signed off): 27 passed; open: frozen, levels

Every figure equals R17 to R20 to the last digit, and ``--record`` wrote
``signoff.csv`` byte for byte as committed. The lane's final DEF, netlist and
GDS, the top's final DEF and netlist and both 850 MHz DEFs have the SHA-256
of the earlier builds. The lane's mutant folder holds the same six survivors
with the same logs: the set-aside analyses of 3, 17 and 26 again stopped with
no verdict. The project's own checks all passed with the figures of the
earlier run (flat timing +95.9 ps and +68.6 ps setup, +8.0 ps hold).

A whole run's time is a figure of the run and the machine, not an expected
time. Three were measured:

================================  ===========  ==================================
run                               commit       time of ``make signoff``
================================  ===========  ==================================
R17 to R20                        13619c5      70 minutes
clean clone of release 1.0 files  3b94d52      151 minutes, with the verdicts and
                                               figures of R17 to R20
R21 to R24                        7e60c09      65 minutes, on 15 cores
================================  ===========  ==================================

The second ran on a different machine from the first; R21 to R24 ran on a
machine with 15 cores and 47 GB, the one on which the CI times above were measured.

No level of either revision ends SIGNOFF PASS, so release 1.1 is not marked:
the 820 MHz lane stays open on its mutant score, a tool item as above, and
the top on its levels check through the lane. Release 1.0 stays the last
release.

Clean run of the three revisions (R29 to R34)
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ecf2e1d with an
empty HOME and an empty build folder ran from 11:39 to 12:52 (73 minutes) and
ended ``make signoff: failed: signoff-top-1000``: with the base, 850 MHz and
1 GHz top sign-offs at once, the kernel's out-of-memory killer stopped the
1 GHz one (19.4 GB resident). Every other step passed. ``signoff-top-1000`` was
then run alone in the same clone with ``--record`` (12:43 to 13:30, R34). The
top sign-offs of the two revisions now take a lock in turn (b00323a); no whole
run has confirmed that change yet.

Verdicts: R29 ibwt_lane OPEN (mutants), R30 ibwt_top OPEN (levels), R31
ibwt_lane-850 OPEN (mutants, frozen), R32 ibwt_top-850 OPEN (frozen, levels),
R33 ibwt_lane-1000 OPEN (mutants), R34 ibwt_top-1000 OPEN (levels). The base
and 850 MHz figures equal R21 to R24; 1 GHz: lane setup +27.5 ps, hold
+15.2 ps, 103.05 mW, IR 0.61%; top setup +36.4 ps, hold +7.6 ps, 456.0 mW,
IR 1.81%. The final DEF and netlist of both levels at 820 and 850 MHz have the
SHA-256 of R21 to R24 (lane ef7b211a...00c1 and 69ecda04...5e90, top
2f891751...a890b and 1d2e64a4...dd77); the 1 GHz lane DEF f2f8eca7...4b05 and
top DEF 86246c84...b382 equal those of the working tree. ``runs/signoff.csv``
gained the rows of the 1 GHz revision.

CI (``make ci``) passed on a clean clone of ecf2e1d with an empty HOME in
754 s (12 min 34 s), while the clean run shared the machine.

Whole run of the three revisions in one pass (R35 to R40)
---------------------------------------------------------

With the base top's sign-off taking the same lock as the revisions' (0a95b8f),
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 0a95b8f with an
empty HOME and an empty build folder ran from 15:11:21 to 18:22:47 (191
minutes) and ended ``make signoff: every step passed`` (exit 0). The three
top sign-offs ran one after another (base, then 850 MHz, then 1 GHz), so the
run took longer than R29 to R34 but lost none to the out-of-memory killer; a
CI run of 420c737 shared the machine from about 17:57 to 18:09. Verdicts::

    SIGNOFF OPEN ibwt_lane (not signed off): 26 passed; open: mutants
    SIGNOFF OPEN ibwt_top (not signed off): 27 passed; open: levels
    SIGNOFF OPEN ibwt_lane-850 (not signed off): 26 passed; open: mutants, frozen
    SIGNOFF OPEN ibwt_top-850 (not signed off): 27 passed; open: frozen, levels
    SIGNOFF OPEN ibwt_lane-1000 (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN ibwt_top-1000 (not signed off): 28 passed; open: levels

These are R35 (lane), R36 (top), R37 (lane-850), R38 (top-850), R39
(lane-1000) and R40 (top-1000). Each figure equals R29 to R34: setup +168.9,
+113.2, +125.4, +71.4, +27.5 and +36.4 ps; hold +15.0, +7.6, +15.0, +7.6,
+15.2 and +7.6 ps; IR 0.50%, 1.58%, 0.52%, 1.58%, 0.61% and 1.81%; power
85.8, 396.5, 88.0, 397.2, 103.05 and 456.0 mW; mutants lane 83.3% at every
revision, top 93.3%, 93.3% and 96.7%; 536 lane and 705 top cells resized at
1 GHz. ``--record`` wrote ``runs/signoff.csv`` byte for byte as committed, so
the file has no diff. Flat timing (own check): setup +95.9, +68.6 and +19.1 ps
in func at the slow corner, hold +8.0, +8.0 and +7.9 ps at the fast corner.

SHA-256 of the run's databases against the clean run of ecf2e1d: equal for the
final DEF and netlist of the lane (ef7b211a...00c1, 69ecda04...5e90) and of the
top (2f891751...a890b, 1d2e64a4...dd77) at 820 and 850 MHz, for the 1 GHz lane
(DEF f2f8eca7...4b05, netlist 201f57cb...25ab) and top (DEF 86246c84...b382,
netlist 939a7ec8...3d88), and for the GDS files (lane a4d664e9...1f17, top
143486a9...ad26, 1 GHz lane 00cb9a4a...991f, 1 GHz top 2345d77e...9cb41).

The top's mutant score is 93.3% at 820 and 850 MHz and 96.7% at 1 GHz in this
run as in R29 to R34; the difference is survivor 19, caught only at the 1 GHz
core period (see ``eco_1000.rst``).


CI (``make ci``) passed on a clean clone of 420c737 with an empty HOME in
716 s (11 min 56 s), while R40 (the 1 GHz top's sign-off) shared the machine.
