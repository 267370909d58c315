Runs
====

Each row is one run of the flow or of the sign-off command. Slack is in ps at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 36.6 ps of setup
uncertainty, at 820 MHz unless the row says otherwise. Clocks are ideal before
the clock tree. Hold is at the fast corner. Area is the standard-cell area without macros. A record of each
run that decided something is in this folder, named in the last column. R8 was
built from an uncommitted working tree that held the M8/M9 change and the port
buffer fix of e7473a9 but not its M7 phase, and was judged on IR drop and the
electrical checks only. R9 was judged on IR drop, the electrical checks and
slack, whose figures the row gives. Rows marked 850 are at 850 MHz (1,176 ps) with the same 36.6 ps of setup
uncertainty. R13 and R14 give the ECO rounds' own timing on extracted wires, first run
from the working tree and repeated with the same figures by the clean run of
13619c5.
R15 and R16 were run from the working tree that became 94f06a6, before the
bench's last change, and R16 failed its netlist run of ``test=shift`` on that
older bench. R17 to R20 are the whole runs of ``make signoff`` on a clean clone
of 13619c5 with an empty HOME (70 minutes), and R21 to R24 those on a clean
clone of 7e60c09 (65 minutes), which rebuilt the same databases and gave the
same figures. Rows marked 1000 are at 1 GHz (1,000 ps) with 30 ps of setup
uncertainty. R25 and R26 give the 1 GHz rounds' own timing on extracted wires
after the last round of each level, as the scripts stood at aced2a8 and
890d3c1 (the start and every round are in
``eco_1000.rst``). R27 and R28 were run from the working trees that became
aced2a8 and e793930, with the same databases as R33 and R34; they lacked only
their record rows. R29 to R34 are the whole run of ``make signoff`` on a clean
clone of ecf2e1d with an empty HOME, all six configurations, which rebuilt
the 820 and 850 MHz databases to the same SHA-256 as R21 to R24. Sign-off
figures of whole runs are kept in ``signoff.csv``, which ``make signoff
SIGNOFF_FLAGS=--record`` renews; R17 to R20 wrote the file, R21 to R24 wrote it
again byte for byte, and R29 to R34 added the rows of the 1 GHz revision.
R35 to R40 are the whole run of ``make signoff`` on a clean clone of 0a95b8f
(191 minutes), all six configurations in one pass with the top sign-offs in
turn; they repeated every figure of R29 to R34 and wrote ``signoff.csv`` again
byte for byte. Rows marked ECO 1 are the FIRST_ERROR revisions
(``eco1.rst``): R41 and R42 give the change's own timing on extracted wires,
R43 the function part of CI on a clean clone of 54a04b2, R44 the first sign-off
of the 850 MHz ECO 1 top (BUFx2 scan enable tap, failed on a stale lane report
and a missing record row), R45 and R47 the lane runs read by the levels checks,
and R46 (850 MHz) and R48 (1 GHz) the ECO 1 sign-offs with ``--record``, all from the working
tree of 0e11ea1. R49 to R56 are the whole run of ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of fc23cb0 (288 minutes), all
eight configurations in one pass with the five top sign-offs in turn; they
repeated every figure of R35 to R40 and of R46 and R48, and their databases
have the SHA-256 in ``sha256_fc23cb0.txt`` (``eco1.rst``, section 9).
Rows marked spare are the spare-cell revision of the 850 MHz line
(``spare.rst``): R57 and R58 give the spare stages' own timing on extracted
wires, and R59 and R60 the sign-offs with ``--record``, all at 9640126.
R61 is the metal-only ECO 2 stage on the spare top, timed on extracted wires
in the working tree of 1cddd1a. R62 to R64 are the part of the whole sign-off
that covers the spare-cell line, ``make signoff-spare-eco2
SIGNOFF_FLAGS=--record`` on a clean clone of 1cddd1a with an empty HOME (146
minutes, 16:43 to 19:10 on 2026-12-24, exit 0): the spare lane and top again,
with every figure of R59 and R60, and the ECO 2 top (E2). R65 to R72 are the
other part, ``make signoff-release-1.2 SIGNOFF_FLAGS=--record`` on a clean
clone of the same commit with an empty HOME (328 minutes, 20:26 on
2026-12-24 to 01:55 on 2026-12-25, exit 0): the eight configurations of
release 1.2 again, with every figure and verdict of R49 to R56, and their
databases with the SHA-256 of ``sha256_fc23cb0.txt`` (``sha256_1cddd1a.txt``,
``spare.rst``).
Rows marked rect are the rectangular derivative at 850 MHz, with the base
constraints at 1,176 ps and 35.3 ps of setup uncertainty (the specification's
3%): R73 is its flow from synthesis to GDS, timed on extracted wires, with its
own checks, and R74 the spare lane's sign-off, both in the working tree that
became 4f33dd5. R75 and R76 are the derivative's part of the whole sign-off,
``make signoff-rect SIGNOFF_FLAGS=--record`` on a clean clone of 3963219 with
an empty HOME (66 minutes, 03:34 to 04:41 on 2026-12-25, exit 0): the spare
lane again, with the figures of R62, and the derivative, OPEN on levels only
(``rect.rst``, ``sha256_3963219_rect.txt``).
R77 to R79 are the spare-cell part, ``make signoff-spare-eco2
SIGNOFF_FLAGS=--record`` on a clean clone of 3963219 with an empty HOME (129
minutes, 04:48 to 06:58 on 2026-12-25, exit 0): every figure and verdict of R62
to R64, no change to ``signoff.csv``, and every database with the SHA-256 of
``sha256_1cddd1a_spare.txt`` (``sha256_3963219_spare.txt``).
R80 on carry the register port's third request flop (``request_stage.rst``).
R80 is the register port ECO on the routed 820 MHz top, timed on extracted
wires in the working tree of 6f9b9e6, and R81 the derivative's new flow from
synthesis to GDS, both rebuilt byte for byte by the clean clone of 44c5ba9.
R82 to R88 are sign-off runs on that clone with an empty HOME (2026-12-25,
16:18 on): the four lanes in turn (R82 to R85), and the tops alone until 18:48
and then two at a time (R86 to R90). The lanes repeat R65 to R70 and R62. The
derivative's new run (R88) fails hold by 5.2 ps at the fast corner on two
input paths. R91 is the derivative's hold stage on the routed database with
the fast corner alone (65 buffers), in the working tree of 4edbeda, which a
clean clone of 4edbeda rebuilt byte for byte; its 33 L files equal 44c5ba9's.
R92, R95 and R96 (the spare, 1 GHz ECO 1 and 1 GHz tops) ran on the clone of
44c5ba9, and R93, R94 and R97 (the spare lane, the derivative and the 850 MHz
lane) on the clone of 4edbeda, all with an empty HOME. Their rows in
``signoff.csv`` come from these runs' ``--record``.

=====  =====  ========  ==============  ======  ========  ======  =========  =====  ==============  ==========================
run    level  commit    stage reached   WNS     TNS       hold    overflow   DRC    cell area um2   record
=====  =====  ========  ==============  ======  ========  ======  =========  =====  ==============  ==========================
R1     lane   14e2eff   synthesis       n/a     n/a       n/a     n/a        n/a    n/a             ``trial_synthesis.rst``
R2     lane   14e2eff   placement       +111.3  0         n/a     n/a        n/a    4,331           ``trial_placement.rst``
R3     top    14e2eff   placement       +81.1   0         n/a     n/a        n/a    1,536           ``trial_placement.rst``
R4     lane   b6ebe5c   GDS             +161.7  0         +14.9   0          0      4,682           ``first_full_pass.rst``
R5     top    b6ebe5c   GDS             +49.6   0         +8.9    0          0      1,746           ``first_full_pass.rst``
R6     lane   b6ebe5c   sign-off        +168.9  0         +15.0   n/a        0      4,682           ``first_full_pass.rst``
R7     top    b6ebe5c   sign-off        +27.1   0         +9.7    n/a        0      1,746           ``first_full_pass.rst``
R8     top    (tree)    GDS, partial    n/a     n/a       n/a     n/a        n/a    n/a             ``second_pass.rst``
R9     top    e7473a9   GDS, partial    -12.6   -12.6     +2.2    0          n/a    1,750           ``second_pass.rst``
R10    top    9287ca6   GDS             +88.5   0         +8.0    0          0      1,812           ``second_pass.rst``
R11    lane   61b59c0   sign-off        +168.9  0         +15.0   n/a        0      4,682           ``second_pass.rst``
R12    top    61b59c0   sign-off        +113.2  0         +7.6    n/a        0      1,812           ``second_pass.rst``
R13    lane   13619c5   ECO round 1     +118.2  0         +14.9   n/a        n/a    4,682           ``eco_850.rst``
R14    top    13619c5   ECO round 1     +62.4   0         +8.0    n/a        n/a    1,812           ``eco_850.rst``
R15    lane   (tree)    sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``eco_850.rst``
R16    top    (tree)    sign-off 850    +71.4   0         +7.6    n/a        0      1,812           ``eco_850.rst``
R17    lane   13619c5   sign-off        +168.9  0         +15.0   n/a        0      4,682           ``closure.rst``
R18    top    13619c5   sign-off        +113.2  0         +7.6    n/a        0      1,812           ``closure.rst``
R19    lane   13619c5   sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``closure.rst``
R20    top    13619c5   sign-off 850    +71.4   0         +7.6    n/a        0      1,812           ``closure.rst``
R21    lane   7e60c09   sign-off        +168.9  0         +15.0   n/a        0      4,682           ``closure.rst``
R22    top    7e60c09   sign-off        +113.2  0         +7.6    n/a        0      1,812           ``closure.rst``
R23    lane   7e60c09   sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``closure.rst``
R24    top    7e60c09   sign-off 850    +71.4   0         +7.6    n/a        0      1,812           ``closure.rst``
R25    lane   aced2a8   ECO 1000, r2    +19.1   0         +15.1   n/a        n/a    4,682           ``eco_1000.rst``
R26    top    890d3c1   ECO 1000, r2    +26.6   0         +8.0    n/a        n/a    1,812           ``eco_1000.rst``
R27    lane   (tree)    sign-off 1000   +27.5   0         +15.2   n/a        0      4,682           ``eco_1000.rst``
R28    top    (tree)    sign-off 1000   +36.4   0         +7.6    n/a        0      1,812           ``eco_1000.rst``
R29    lane   ecf2e1d   sign-off        +168.9  0         +15.0   n/a        0      4,682           ``closure.rst``
R30    top    ecf2e1d   sign-off        +113.2  0         +7.6    n/a        0      1,812           ``closure.rst``
R31    lane   ecf2e1d   sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``closure.rst``
R32    top    ecf2e1d   sign-off 850    +71.4   0         +7.6    n/a        0      1,812           ``closure.rst``
R33    lane   ecf2e1d   sign-off 1000   +27.5   0         +15.2   n/a        0      4,682           ``closure.rst``
R34    top    ecf2e1d   sign-off 1000   +36.4   0         +7.6    n/a        0      1,812           ``closure.rst``
R35    lane   0a95b8f   sign-off        +168.9  0         +15.0   n/a        0      4,682           ``closure.rst``
R36    top    0a95b8f   sign-off        +113.2  0         +7.6    n/a        0      1,812           ``closure.rst``
R37    lane   0a95b8f   sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``closure.rst``
R38    top    0a95b8f   sign-off 850    +71.4   0         +7.6    n/a        0      1,812           ``closure.rst``
R39    lane   0a95b8f   sign-off 1000   +27.5   0         +15.2   n/a        0      4,682           ``closure.rst``
R40    top    0a95b8f   sign-off 1000   +36.4   0         +7.6    n/a        0      1,812           ``closure.rst``
R41    top    0e11ea1   ECO 1 850       +62.4   0         +7.9    n/a        0      1,839           ``eco1.rst``
R42    top    0e11ea1   ECO 1 1000      +26.6   0         +7.9    n/a        0      1,839           ``eco1.rst``
R43    top    54a04b2   function ECO 1  n/a     n/a       n/a     n/a        n/a    n/a             ``eco1.rst``
R44    top    7a5861a   sign-off E1     +73.7   0         +7.6    n/a        0      1,839           ``eco1.rst``
R45    lane   0e11ea1   sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``eco1.rst``
R46    top    0e11ea1   sign-off E1     +73.5   0         +7.6    n/a        0      1,839           ``eco1.rst``
R47    lane   0e11ea1   sign-off 1000   +27.5   0         +15.2   n/a        0      4,682           ``eco1.rst``
R48    top    0e11ea1   sign-off E1     +35.6   0         +7.6    n/a        0      1,839           ``eco1.rst``
R49    lane   fc23cb0   sign-off        +168.9  0         +15.0   n/a        0      4,682           ``eco1.rst``
R50    top    fc23cb0   sign-off        +113.2  0         +7.6    n/a        0      1,812           ``eco1.rst``
R51    lane   fc23cb0   sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``eco1.rst``
R52    top    fc23cb0   sign-off 850    +71.4   0         +7.6    n/a        0      1,812           ``eco1.rst``
R53    lane   fc23cb0   sign-off 1000   +27.5   0         +15.2   n/a        0      4,682           ``eco1.rst``
R54    top    fc23cb0   sign-off 1000   +36.4   0         +7.6    n/a        0      1,812           ``eco1.rst``
R55    top    fc23cb0   sign-off E1     +73.5   0         +7.6    n/a        0      1,839           ``eco1.rst``
R56    top    fc23cb0   sign-off E1     +35.6   0         +7.6    n/a        0      1,839           ``eco1.rst``
R57    lane   9640126   spare stage     +118.2  0         +13.6   n/a        n/a    4,772           ``spare.rst``
R58    top    9640126   spare stage     +70.6   0         +7.9    n/a        n/a    1,871           ``spare.rst``
R59    lane   9640126   sign-off spare  +125.4  0         +14.7   n/a        0      4,772           ``spare.rst``
R60    top    9640126   sign-off spare  +72.7   0         +7.6    n/a        0      1,871           ``spare.rst``
R61    top    1cddd1a   ECO 2 stage     +70.7   0         +7.9    n/a        n/a    1,871           ``eco2.rst``
R62    lane   1cddd1a   sign-off spare  +125.4  0         +14.7   n/a        0      4,772           ``spare.rst``
R63    top    1cddd1a   sign-off spare  +72.7   0         +7.6    n/a        0      1,871           ``spare.rst``
R64    top    1cddd1a   sign-off E2     +73.1   0         +7.6    n/a        0      1,871           ``eco2.rst``
R65    lane   1cddd1a   sign-off        +168.9  0         +15.0   n/a        0      4,682           ``spare.rst``
R66    top    1cddd1a   sign-off        +113.2  0         +7.6    n/a        0      1,812           ``spare.rst``
R67    lane   1cddd1a   sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``spare.rst``
R68    top    1cddd1a   sign-off 850    +71.4   0         +7.6    n/a        0      1,812           ``spare.rst``
R69    lane   1cddd1a   sign-off 1000   +27.5   0         +15.2   n/a        0      4,682           ``spare.rst``
R70    top    1cddd1a   sign-off 1000   +36.4   0         +7.6    n/a        0      1,812           ``spare.rst``
R71    top    1cddd1a   sign-off E1     +73.5   0         +7.6    n/a        0      1,839           ``spare.rst``
R72    top    1cddd1a   sign-off E1     +35.6   0         +7.6    n/a        0      1,839           ``spare.rst``
R73    top    4f33dd5   GDS rect        +66.1   0         +9.6    0          0      1,848           ``rect.rst``
R74    lane   4f33dd5   sign-off spare  +125.4  0         +14.7   n/a        0      4,772           ``rect.rst``
R75    lane   3963219   sign-off spare  +125.4  0         +14.7   n/a        0      4,772           ``rect.rst``
R76    top    3963219   sign-off rect   +73.6   0         +9.7    n/a        0      1,848           ``rect.rst``
R77    lane   3963219   sign-off spare  +125.4  0         +14.7   n/a        0      4,772           ``rect.rst``
R78    top    3963219   sign-off spare  +72.7   0         +7.6    n/a        0      1,871           ``rect.rst``
R79    top    3963219   sign-off E2     +73.1   0         +7.6    n/a        0      1,871           ``rect.rst``
R80    top    6f9b9e6   register ECO    +88.5   0         +7.6    n/a        0      1,813           ``request_stage.rst``
R81    top    44c5ba9   GDS rect        +129.0  0         +8.2    0          0      1,825           ``request_stage.rst``
R82    lane   44c5ba9   sign-off        +168.9  0         +15.0   n/a        0      4,682           ``request_stage.rst``
R83    lane   44c5ba9   sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``request_stage.rst``
R84    lane   44c5ba9   sign-off spare  +125.4  0         +14.7   n/a        0      4,772           ``request_stage.rst``
R85    lane   44c5ba9   sign-off 1000   +27.5   0         +15.2   n/a        0      4,682           ``request_stage.rst``
R86    top    44c5ba9   sign-off        +113.2  0         +7.6    n/a        0      1,813           ``request_stage.rst``
R87    top    44c5ba9   sign-off 850    +71.4   0         +7.6    n/a        0      1,813           ``request_stage.rst``
R88    top    44c5ba9   sign-off rect   +136.3  0         -5.2    n/a        0      1,825           ``request_stage.rst``
R89    top    44c5ba9   sign-off E2     +71.8   0         +7.6    n/a        0      1,872           ``request_stage.rst``
R90    top    44c5ba9   sign-off E1     +73.3   0         +7.6    n/a        0      1,840           ``request_stage.rst``
R91    top    4edbeda   hold rect       +102.3  0         +12.1   n/a        0      1,830           ``request_stage.rst``
R92    top    44c5ba9   sign-off spare  +72.8   0         +7.6    n/a        0      1,872           ``request_stage.rst``
R93    lane   4edbeda   sign-off spare  +125.4  0         +14.7   n/a        0      4,772           ``request_stage.rst``
R94    top    4edbeda   sign-off rect   +105.6  0         +7.0    n/a        0      1,830           ``request_stage.rst``
R95    top    44c5ba9   sign-off E1     +37.1   0         +7.6    n/a        0      1,840           ``request_stage.rst``
R96    top    44c5ba9   sign-off 1000   +37.1   0         +7.6    n/a        0      1,813           ``request_stage.rst``
R97    lane   4edbeda   sign-off 850    +125.4  0         +15.0   n/a        0      4,682           ``request_stage.rst``
=====  =====  ========  ==============  ======  ========  ======  =========  =====  ==============  ==========================
