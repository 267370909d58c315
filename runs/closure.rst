Closure of the 820 MHz revision (R17 to R20)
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
