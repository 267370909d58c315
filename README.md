# Fluorite-IBWT

Fluorite-IBWT is the inverse Burrows-Wheeler transform engine of a storage
decompression accelerator. Each 4 KiB page arrives on a 128-bit stream as the
last column of four independent 1 KiB blocks, and leaves, decoded and in arrival
order, on another. The top level (`ibwt_top`) hands whole pages to four
identical lane partitions (`ibwt_lane`), each of which counts, scatters and
walks the four blocks of a page. The block is built in ASAP7 with 92 SRAM
macros for 820 MHz, and raised to 850 MHz and, as a third revision, to 1 GHz
by timing ECOs on the routed databases. A functional ECO then added the
FIRST_ERROR register to the routed 850 MHz and 1 GHz tops, which gives two
more revisions, 850 MHz ECO 1 and 1 GHz ECO 1. Islands of spare cells were
then put into the routed 850 MHz lane and 850 MHz ECO 1 top (the spare-cell
revision), and a metal-only ECO 2 wired some of them into that top to add
STOP_ON_ERROR (the 850 MHz ECO 2 revision). The same function was then
built anew at 850 MHz in a rectangular site of 505.926 x 395.280 um for a chip
floorplan that moves the host DMA block east of the engine (the rectangular
derivative, with the spare lane as a hard macro). Every L revision's top
carries the register port's third request flop, added by a functional ECO on
the routed 820 MHz top from which all of them are built, and the derivative
is built from the RTL that has it. The block is not signed off: every
revision ends SIGNOFF OPEN at every level, on the items under Status.

![Routed top](doc/images/ibwt_top_route.png)

*The routed top (run R10): lanes 0 and 1 in the west leg with lanes 2 and 3
mirrored below them, the top's logic and the eight output buffers south of the
notch. The routed lane (run R4) is in
[doc/images/ibwt_lane_route.png](doc/images/ibwt_lane_route.png). Both pictures
are made by `make picture-lane picture-top`. R17 to R24 judged the same
databases as R4 and R10, at the base and 850 MHz revisions. The 1 GHz
revision's changed cells are marked in
[doc/images/ibwt_lane_eco_1000.png](doc/images/ibwt_lane_eco_1000.png) and
[doc/images/ibwt_top_eco_1000.png](doc/images/ibwt_top_eco_1000.png), and the
cells added by ECO 1 in
[doc/images/ibwt_top_eco1_1000.png](doc/images/ibwt_top_eco1_1000.png),
[doc/images/ibwt_top_eco1_850.png](doc/images/ibwt_top_eco1_850.png) and, around
the register block,
[doc/images/ibwt_top_eco1_register_block.png](doc/images/ibwt_top_eco1_register_block.png)
(`make picture-eco1`).*

## Targets and results

### Revisions with the register port ECO

The L tops as they now stand carry the register port's third request flop
(a functional ECO on the routed 820 MHz top, two cells, no start cell moved
or resized; [runs/request_stage.rst](runs/request_stage.rst)), and the
rectangular derivative was built again from the RTL that has it, with a hold
stage after its route (the design specification's section "Hold after
routing"). A clean clone of 44c5ba9 with an empty HOME rebuilt every level of
all eight revisions ([runs/sha256_44c5ba9.txt](runs/sha256_44c5ba9.txt); the
four lanes equal release 1.3's) and ran the L tops' sign-offs (R86, R87, R89,
R90, R92, R95, R96), the lanes' (R82 to R85) and the project's own checks. A
clean clone of 4edbeda, which adds the derivative's hold stage, rebuilt the
33 final files of the L revisions to the same SHA-256 and the derivative
anew ([runs/sha256_4edbeda.txt](runs/sha256_4edbeda.txt)), and ran the spare
lane's, the derivative's and the 850 MHz lane's sign-offs (R93, R94, R97) and
the derivative's own checks. Each top but the spare one is proved equal to its
RTL with the flop by the project's own job, and every top by the sign-off's
equiv check. The spare top has no job of its own (its islands are
unconnected).

| top | equivalence with its RTL (own job) | flat timing, func setup (slow) / hold (fast), both modes and corners | scan shift | sign-off | setup / hold (ps) | run |
|---|---|---|---|---|---|---|
| 820 MHz | EQUIVALENT (`make equiv-request-stage`; the route before the ECO NOT-EQUIVALENT) | +95.9 / +7.4 | every chain shifted | R86: OPEN (levels) | +113.2 / +7.6 | 44c5ba9 |
| 850 MHz | EQUIVALENT (`make equiv-eco`) | +68.6 / +7.4 | every chain shifted | R87: OPEN (frozen tool item, levels) | +71.4 / +7.6 | 44c5ba9 |
| 1 GHz | EQUIVALENT, both rounds (`make equiv-eco-1000`) | +19.1 / +7.4 | every chain shifted | R96: OPEN (levels) | +37.1 / +7.6 | 44c5ba9 |
| 850 MHz ECO 1 | EQUIVALENT (`make equiv-eco1`) | +70.8 / +7.4 | every chain shifted | R90: OPEN (levels) | +73.3 / +7.6 | 44c5ba9 |
| 1 GHz ECO 1 | EQUIVALENT (`make equiv-eco1`) | +19.1 / +7.4 | every chain shifted | R95: OPEN (levels) | +37.1 / +7.6 | 44c5ba9 |
| 850 MHz spare | the sign-off's equiv only (passed in R92) | +70.8 / +7.4 | every chain shifted | R92: OPEN (levels) | +72.8 / +7.6 | 44c5ba9 |
| 850 MHz ECO 2 | EQUIVALENT (`make equiv-eco2`) | +70.9 / +7.4 | every chain shifted | R89: OPEN (levels) | +71.8 / +7.6 | 44c5ba9 |
| rectangular derivative, with its hold stage | EQUIVALENT (`make equiv-rect`) | +101.6 / +12.0 | every chain shifted | R94: OPEN (levels) | +105.6 / +7.0 | 4edbeda |

The four lanes are unchanged, and their sign-offs on the clones (R82 to R85,
R93, R97) repeat release 1.3's figures and verdicts; only the lanes' power moved, by at
most 0.02 mW, with the bench's new trials. The sign-offs of the 820 MHz and
850 MHz tops repeat release 1.3's figures but for hold (+7.6 ps, 0.05 ps
less), the cell area (+0.45 um2 for the two cells) and the mutant score (29 of
30, one more caught by the new trials). The ECO 2 top's setup is +71.8 ps
(+73.1 ps in R64), its cell count 15,055 (15,053), and its frozen check passes
against the spare top as before; the 850 MHz ECO 1 top's setup is +73.3 ps
(+73.5 ps in R71), and the spare top's +72.8 ps (+72.7 ps in R63). The 1 GHz and 1 GHz ECO 1 tops are both at +37.1 ps (+36.4 and +35.6 ps in R70 and R72), and the 1 GHz top's frozen check passed again.

The derivative's run on 44c5ba9 (R88) missed hold at the fast corner by
5.2 ps on two input paths, `in_tdata[3]` and `in_tdata[35]` into
`u_dist.beat_data`, whose clock comes through the distributor's clock gate
67 ps after the mean arrival that the port budget refers to. The route stage
repairs hold with both corners loaded in one session, where it read these
paths about 9 ps better than a session with the fast corner alone. A hold stage
on the routed database now follows the route (`make hold-rect`): with the
fast corner alone it added 65 BUFx2 in two passes in front of every
functional endpoint under 12 ps, with no other cell moved or resized and no
router marker, and a session with the slow corner alone checks setup (R91).
The derivative's sign-off on 4edbeda (R94) then passed the slack check, with
hold +7.0 ps (`in_tdata[24]` into `u_dist.beat_data[24]`) and setup +105.6 ps,
and ends OPEN on its levels check alone.

The tables below give the figures of release 1.3, whose L tops lack the third
request flop, and of the derivative's first run on 3963219. At the L tops the
ECO adds two cells and changes no other figure beyond those above.

### Release 1.3 and the derivative's first run

Three revisions are delivered: the base at 820 MHz, and the same routed
databases raised to 850 MHz and to 1 GHz by scripted timing ECOs (`eco/`).
Every figure below comes from the whole `make signoff` run on a clean clone of
commit ecf2e1d (runs R29 to R33, and R34 run alone in the same clone, see [runs/](runs/README.rst)) unless the row
names another run. The whole run of 0a95b8f (R35 to R40: all six sign-offs in
one pass, with the top sign-offs taking a lock in turn) gave every figure and
verdict of R29 to R34 again, and so did the whole run of fc23cb0 (R49 to R54,
with the two ECO 1 tops as R55 and R56) and the release 1.2 part of the whole
run of 1cddd1a (R65 to R72). Setup is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, hold at the fast corner. Memory timing and power rest on typical-only
views and are estimates.

| target | specification | 820 MHz | 850 MHz | 1 GHz | run, commit |
|---|---|---|---|---|---|
| core clock | 820 MHz (1,219.5 ps), then 850 MHz (1,176 ps), then 1 GHz (1,000 ps) | setup slack lane +168.9 ps, top +113.2 ps | lane +125.4 ps, top +71.4 ps | lane +27.5 ps, top +36.4 ps | R29 to R34 at ecf2e1d |
| hold | no negative slack | lane +15.0 ps, top +7.6 ps | lane +15.0 ps, top +7.6 ps | lane +15.2 ps, top +7.6 ps | R29 to R34 at ecf2e1d |
| flat timing, both modes | no negative slack | setup +95.9 ps, hold +8.0 ps | setup +68.6 ps, hold +8.0 ps | setup +19.1 ps, hold +7.9 ps | `make signoff` at ecf2e1d |
| ECO rounds | at most 3, each at most 5% of instances and 2% of cell area | n/a | one round a level; 0 instances changed | two rounds a level; lane 508 and 33 instances (1.52%, 0.10%), 0.48 um2 added (0.010%); top 631 and 84 (4.33%, 0.58%), 0 um2 | R25, R26 ([runs/eco_1000.rst](runs/eco_1000.rst)) |
| ECO equivalence | each round equal to the frozen RTL | n/a | EQUIVALENT at both levels | EQUIVALENT, all four rounds | `make equiv-eco`, `make equiv-eco-1000` at ecf2e1d |
| SLVT share | at most 32% of cells at every level, after every round (the plan's base budget is 17%) | 0% lane, 0% top | 0% lane, 0% top | 0.03% lane (10 cells), 0.58% top (84 cells) | R29 to R34 at ecf2e1d |
| lane power | at most what the top's IR analysis takes for each lane | 85.8 mW | 88.0 mW (the top takes 90 mW) | 103.05 mW (the top takes 103.1 mW) | R29, R31, R33 at ecf2e1d |
| top power | estimate | 396.5 mW | 397.2 mW | 456.0 mW | R30, R32, R34 at ecf2e1d |
| static IR drop | 3% a rail: 1% lane, 2% top | lane 0.50%, top 1.58% (VSS; VDD 1.08% in R12) | lane 0.52%, top 1.58% | lane 0.61%, top 1.81% | R29 to R34 at ecf2e1d |
| DRC, LVS | clean | clean at both levels, no router markers | clean at both levels | clean at both levels | R29 to R34 at ecf2e1d |
| frozen layout | the ECO keeps ports, logic, clock tree, placement, pins and outline | n/a | not judged (tool item, see Status) | passed at both levels | R33, R34 at ecf2e1d |
| throughput | about 3 bytes a cycle (goal 2,900 bytes per 1,000 cycles) | 3,443 | 3,443 | 3,443 | R29 to R34 at ecf2e1d |
| die area | lane at most 29,750 um2, top at most 252,400 um2 | 29,745 um2 (181.494 x 163.890 um), 252,385 um2 (L in 638.496 x 395.280 um) | unchanged | unchanged | R29 to R34 at ecf2e1d |
| lane utilization, aspect | 46%, at most 1.3 | 44.8% routed, 1.11 | unchanged | unchanged | R29 at ecf2e1d |
| channels between lanes | at most 12 um | 10.04 um | unchanged | unchanged | R3 at 14e2eff |
| cells | about 26,000 a lane, 14,000 top (plan) | 26,455 lane, 7,303 top at synthesis; 33,372 and 14,566 placed | unchanged | same cells, 536 and 705 of them resized or swapped | R29, R30, R33, R34 at ecf2e1d |
| scan | 8 chains a level, shifted through the final netlists | lane 8 x 719 flops, top 3,118 to 3,119 a chain through all four lanes, all shifted | same netlists | same chains (no flop changed) | `make signoff` at ecf2e1d |
| mutants | at least 26 of 30 over all modules and 14 of 20 in control logic | lane 25 of 30 (83.3%, missed; open as a tool item), control 19 of 20; top 93.3% | lane as at 820 MHz (same RTL and bench); top 93.3% | lane as at 820 MHz; top 96.7% | R29 to R34 at ecf2e1d |
| coverage | 90% lines and branches | 100% and 100% at both levels | 100% and 100% | 100% and 100% | R29 to R34 at ecf2e1d |
| GDS | the same database always gives the same file | lane and top reproducible (no header time stamps) | same | same | two builds each, see [runs/eco_1000.rst](runs/eco_1000.rst) |
| sign-off | SIGNOFF PASS at every level | not signed off: lane OPEN (mutants), top OPEN (levels) | not signed off: lane OPEN (mutants, frozen), top OPEN (frozen, levels) | not signed off: lane OPEN (mutants), top OPEN (levels) | R29 to R34 at ecf2e1d |

The two ECO 1 revisions (FIRST_ERROR register, [runs/eco1.rst](runs/eco1.rst))
were judged by their own sign-off runs R46 and R48 from the working tree of
0e11ea1, and again by the whole run of a clean clone of fc23cb0 (R55, R56),
which gave the same figures and verdicts:

| target | specification | 850 MHz ECO 1 | 1 GHz ECO 1 | run, commit |
|---|---|---|---|---|
| core clock | the revision's period | top setup +73.5 ps | top setup +35.6 ps | R55, R56 at fc23cb0 (R46, R48 at 0e11ea1) |
| hold | no negative slack | +7.6 ps | +7.6 ps | R55, R56 at fc23cb0 |
| flat timing, both modes | no negative slack | setup +70.0 ps, hold +7.9 ps | setup +19.1 ps, hold +7.9 ps | `make flat-timing-850-eco1`, `-1000-eco1` at 0e11ea1 and in `make signoff` at fc23cb0 |
| change limits | at most 5% of instances and 2% of cell area | 162 cells added (1.11%), 27.05 um2 (1.49%), no start cell moved or resized | the same | `make check-eco1` at 0e11ea1 and in `make signoff` at fc23cb0 |
| equivalence | the ECO netlist equal to the patched RTL | EQUIVALENT; the unchanged top NOT-EQUIVALENT at `reg_rdata` | EQUIVALENT | `make equiv-eco1` at 0e11ea1 and in `make signoff` at fc23cb0 |
| frozen layout | ports, clock tree, placement, pins and outline kept | passed (32 new flops excepted by name) | passed | R55, R56 at fc23cb0 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 100% and 100% | 29 of 30, 18 of 20; 100% and 100% | R55, R56 at fc23cb0 |
| top power, IR drop | estimate; 2% top | 397.2 mW, 1.58% | 456.0 mW, 1.81% | R55, R56 at fc23cb0 |
| DRC, LVS | clean | clean | clean | R55, R56 at fc23cb0 |
| scan | chains shifted through the final netlists | chain 0 3,150 flops (was 3,118), all shifted | the same | `make scan-shift-eco1` at 0e11ea1 and in `make signoff` at fc23cb0 |
| sign-off | SIGNOFF PASS | not signed off: OPEN (levels) | not signed off: OPEN (levels) | R55, R56 at fc23cb0 |

The spare-cell revision of the 850 MHz line (islands of spare cells in the
routed 850 MHz lane and 850 MHz ECO 1 top, [runs/spare.rst](runs/spare.rst))
was judged by R59 and R60 at 9640126, and again by R62 and R63 in the whole
run of the spare-cell line on a clean clone of 1cddd1a, with the same figures
and verdicts:

| target | specification | 850 MHz spare lane | 850 MHz spare top | run, commit |
|---|---|---|---|---|
| spare islands | generic mix on a grid and beside control logic, about 1 to 2% of the standard-cell area | 72 islands, 959 cells, 90.26 um2 (1.93%), 23 flops; every row site within 22.8 um of an island | 24 islands, 325 cells, 32.03 um2 (1.74%), 13 flops; within 59.2 um | `make spare-lane spare-top` at 9640126 |
| spare flops | ungated `clk_core` leaves only, at most two a leaf | 15 leaves, slow slew at most 38.3 ps | 11 leaves, slow slew at most 48.8 ps | R57, R58 at 9640126 |
| flat timing, scan shift | no negative slack; every chain shifted | every chain shifted | flat func setup +70.6 ps, hold +7.9 ps, both modes and corners pass; every chain shifted | `make flat-timing-850-spare scan-shift-850-spare` at 935419d |
| core clock | 850 MHz (1,176 ps) | setup +125.4 ps | setup +72.7 ps (ECO 1: +73.5 ps) | R59, R60 at 9640126 |
| hold | no negative slack | +14.7 ps | +7.6 ps | R59, R60 at 9640126 |
| frozen layout | ports, logic, clock tree, placement, pins and outline kept, spare cells excepted | passed: 959 added, 0 removed, resized or moved, 116 nets rerouted | passed: 325 added, 0 removed, resized or moved, 45 nets rerouted | R59, R60 at 9640126 |
| equivalence | the frozen RTL (lane), the ECO 1 patched RTL (top) | passed | passed | R59, R60 at 9640126 |
| power, IR drop | estimate; 1% lane, 2% top | 88.07 mW, 0.52% | 397.25 mW, 1.58% | R59, R60 at 9640126 |
| DRC, LVS | clean | clean | clean | R59, R60 at 9640126 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 25 of 30 (lane tool item); 100% and 100% | 28 of 30, 18 of 20; 100% and 100% | R59, R60 at 9640126 |
| sign-off | SIGNOFF PASS | not signed off: OPEN (mutants, the lane's tool item) | not signed off: OPEN (levels, waiting on the spare lane) | R59, R60 at 9640126 |

The metal-only ECO 2 (CTRL bit 1, STOP_ON_ERROR, [runs/eco2.rst](runs/eco2.rst))
on the routed spare top, judged by R64 in the same whole run of 1cddd1a:

| target | specification | 850 MHz ECO 2 top | run, commit |
|---|---|---|---|
| function | the bit, its stop and re-enable, reads, resets, simultaneous events | interface rows and reference model (37 tests); the bench passes its twelve runs (8.1 s) | R64 at 1cddd1a |
| hand mutants of the new logic | every mutant caught or argued equivalent | 15 of 17 caught with named BENCH FAIL lines, 2 argued equivalent, none survives | `make eco2-mutants` in the run of 1cddd1a |
| spare cells used | spares and their ties only | 37 cells of ten islands, 70 tie inputs released | R61 at 1cddd1a |
| frozen layout | base layers, ports, pins, pin order, outline and clock tree kept | passed, no exception: 0 cells added, removed, resized or moved, 71 nets rerouted | R64 at 1cddd1a |
| equivalence | the RTL patched by ECO 1 and ECO 2 | EQUIVALENT (own job and the sign-off's equiv); the unchanged spare top NOT-EQUIVALENT at `reg_rdata[1]` | `make equiv-eco2 equiv-eco2-unchanged` and R64 at 1cddd1a |
| core clock | 850 MHz (1,176 ps) | setup +73.1 ps; core reset to `u_regs.lane_en[0]` +73.1 ps (+72.7 ps before, +73.5 ps in R55) | R64 at 1cddd1a |
| hold | no negative slack | +7.6 ps; new logic at least +16.7 ps (scan link into `u_dist.beat_last`) | R64 at 1cddd1a |
| flat timing, scan shift | no negative slack; every chain shifted | func setup +70.7 ps, hold +7.9 ps, shift setup +291.9 ps, hold +7.9 ps; every chain shifted, chain 0 two flops longer, chain 5 one longer and now inverting | `make flat-timing-850-eco2 scan-shift-850-eco2` in the run of 1cddd1a |
| power, IR drop | estimate; 2% top | 397.25 mW (unchanged), 1.58% | R64 at 1cddd1a |
| DRC, LVS | clean | clean | R64 at 1cddd1a |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 100% and 100% | R64 at 1cddd1a |
| sign-off | SIGNOFF PASS | not signed off: OPEN (levels, waiting on the spare lane) | R64 at 1cddd1a |

![ECO 2 top](doc/images/ibwt_top_850_eco2_band.png)

*The ECO 2 top between the distributor (top left, along the band) and the
register block (bottom right): the 37 used spare cells in red and the 70 routed nets in blue
(`make picture-eco2` on the database of R61 and R64; the whole top is in
[doc/images/ibwt_top_850_eco2.png](doc/images/ibwt_top_850_eco2.png), and the
spare islands of both levels in
[doc/images/ibwt_lane_850_spare.png](doc/images/ibwt_lane_850_spare.png) and
[doc/images/ibwt_top_850_spare.png](doc/images/ibwt_top_850_spare.png)).*

The rectangular derivative ([runs/rect.rst](runs/rect.rst), floorplan
derived in the design specification's section "Rectangular derivative"): the
ECO 2 function built anew at 850 MHz, with four copies of the 850 MHz spare
lane, judged by R76 in the derivative's part of `make signoff` on a clean
clone of 3963219 (R73 is the flow and its own checks in the working build of
4f33dd5):

| target | specification | rectangular derivative | 850 MHz ECO 2 L, for comparison | run, commit |
|---|---|---|---|---|
| die area, aspect | at most 200,000 um2, at most 1.3:1 | 505.926 x 395.280 um, 199,982.4 um2, 1.280 | 252,385 um2 box (L) | R73, floorplan check |
| floorplan | lanes 2 x 2 with the band between, buffers in the strip, `in_` west, `out_` east, the rest south | as specified; four facing buffer pairs in two rows beside the band; 131, 132 and 97 pins; channels 9.88 um; the check fails on `out_tvalid` moved south | n/a | `make check-floorplan-rect check-floorplan-rect-bad` at 4f33dd5 |
| spare cells | generic mix on a grid and beside control logic, about 1 to 2% of the standard-cell area, flops on the chains | 24 islands, 336 cells, 36.04 um2 (1.95%), 24 flops all on the chains; every row site within 65.1 um of an island | 24 islands, 325 cells, 32.03 um2 (1.74%), 13 flops off the chains | R73 |
| lane | the 850 MHz spare lane, unchanged | DEF, netlist and GDS equal release 1.3's SHA-256 | the same lane | `make check-rect-lane` |
| core clock | 850 MHz (1,176 ps), setup uncertainty 35.3 ps | setup +73.6 ps | +73.1 ps | R76 at 3963219 |
| hold | no negative slack | +9.7 ps | +7.6 ps | R76 at 3963219 |
| power, IR drop | estimate; 2% top, each lane loaded at 90 mW | 397.25 mW, 1.568% (VSS), 1.084% (VDD) | 397.25 mW, 1.58% | R76 at 3963219 |
| DRC, LVS, routing | clean, signals to M7 | clean, 0 router markers, 387,456 um of wire | clean, 461,101 um | R73, R76 |
| SLVT share | at most 32% | 0% | 0% | R73 |
| cells | n/a | 7,277 at synthesis (at 1,176 ps), 14,536 routed | 7,491, 15,053 | R76, R73 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 100% and 100% | 28 of 30, 18 of 20; 100% and 100% | R76 at 3963219 |
| throughput | at least 2,900 bytes per 1,000 cycles | 3,443 | 3,443 | R76 at 3963219 |
| sign-off | SIGNOFF PASS | not signed off: OPEN (levels, waiting on the spare lane) | OPEN (levels) | R76 at 3963219 |
| flat timing, both modes and corners | no negative slack | func setup +66.1 ps, hold +9.4 ps; shift setup +398.8 ps, hold +9.4 ps | func +70.7 / +7.9 ps, shift +291.9 / +7.9 ps | `make flat-timing-850-rect`, `make flat-named-850-eco2` at 3963219 |
| named paths (flat, func, slow) | n/a | core reset to `u_regs.lane_en[0]` +158.7 ps; west lanes' output words +306.5 ps; STOP_ON_ERROR flop +461.6 ps; `in_tvalid` to `u_dist.in_tready` +127.0 ps | +70.7, +201.0, +205.1, +81.3 ps | the same |
| equivalence | the RTL patched by ECO 1 and ECO 2 | EQUIVALENT | EQUIVALENT | `make equiv-rect` |
| scan shift | every chain shifted | 2,000 top flops (24 spare) on 8 chains of 3,126 with the lanes, all shifted | chains of 3,118 to 3,152 | `make scan-shift-850-rect` |
| four-state reset, netlist | outputs known after reset | passes on the routed netlists, with the two scan-output checks taken out (they fail on a stitched chain end) | RTL only | `make four-state-rect` |

![Rectangular derivative](doc/images/ibwt_top_850_rect.png)

*The routed rectangular derivative as R94 judged it (4edbeda, with its hold
stage): lanes 0 and 1 north of the band,
lanes 2 and 3 mirrored south of it, and the strip east of them with the eight
output buffers as four facing pairs in two rows, the reorder and streamer
between the rows and the output pins on the east edge. The band's east end and
the strip, with the 336 spare cells in red, are in
[doc/images/ibwt_top_850_rect_strip.png](doc/images/ibwt_top_850_rect_strip.png)
(`make picture-rect`), and the hold stage's 65 buffers in
[doc/images/ibwt_top_850_rect_hold.png](doc/images/ibwt_top_850_rect_hold.png)
(`make picture-hold-rect`).*

## Status

No level of any revision is signed off. Every revision carries the register
port's third request flop, which makes the port ignore a request raised while
`rst_reg_n` is low ([runs/request_stage.rst](runs/request_stage.rst)). On
clean clones of 44c5ba9 and 4edbeda, whose L revisions' final files are the
same bytes, every level of the eight revisions was signed off again with the
flop (the four lanes, the seven L tops and the derivative), and each ends
OPEN on the items below alone. The derivative's hold miss of its run on
44c5ba9 (R88) is mended by the hold stage after its route (R91, R94, above).

Every other check of the sign-off runs passed except these, each listed in
[signoff/pending](signoff/pending):

- The lane's mutant score is 83.3% (25 of 30) against the sign-off's bar of
  26 of 30 over all modules (control logic: 19 of 20 caught, bar 14 of 20), in
  all four lane revisions, which share the RTL and bench. The sign-off's own
  analysis decides two of the five survivors (the difference spreads, and no
  port test within the specification reaches them) and leaves three undecided
  at its time limit of 15 s of CPU. Its `patience` setting, meant to lengthen
  time-outs, left every command line of the check unchanged at 40, so no
  patience is set and the item is listed as a tool item; one of the three set
  aside with its replacement caught would reach the bar
  ([runs/closure.rst](runs/closure.rst)). A monitor of the lane's macro
  enables (`make macro-watch`) catches three survivors (6, 12 and 17) on
  hand-mutated copies and stands in for the undecided 17, but the sign-off's
  bench may not reach inside the design, so the score stands. No check of the
  project's stands in for the other two undecided survivors, 3 and 26.
- Each top's `levels` check waits on its lane's open run, at every
  revision.
- At 850 MHz the sign-off's `frozen` check stops with "frozen.start is the final
  layout itself", because the ECO round found nothing to repair and wrote the
  database unchanged. This is a tool item: the project's own ECO limits check
  (`make check-eco`) stands in, and shows 0 changed instances with macros,
  pins, outline, grid and clock tree unchanged. Tried again with signoff
  1.6d (in the release 1.2 part of the whole run of 1cddd1a, R65 to R72,
  2026-12-24 and 25, and last on the clean clone of 44c5ba9, R83 and R87,
  2026-12-25), the check stops the same way, and the lane's mutant check gave
  the same five survivors at all four lane revisions (R82 to R85), and
  again at the spare and 850 MHz lanes on the clean clone of 4edbeda (R93 and
  R97, where the 850 MHz frozen check stopped the same way). At 1 GHz, where
  the rounds changed cells, the check passes at both levels.

Open at each level: 820 MHz lane (mutants), 820 MHz top (levels); 850 MHz lane
(mutants, frozen), 850 MHz top (frozen, levels); 1 GHz lane (mutants), 1 GHz
top (levels); 850 MHz ECO 1 top and 1 GHz ECO 1 top (levels); 850 MHz spare
lane (mutants), 850 MHz spare top, 850 MHz ECO 2 top and the rectangular
derivative (levels).
Otherwise timing, IR drop, DRC, LVS and every other check pass at all twelve,
in release 1.3's runs and in release 1.4's (R82 to R97, but R88, whose
hold miss the derivative's hold stage mended, and R91, a flow run).

The spare-cell revision's lane ends OPEN on the lane's mutant item, and the
spare and ECO 2 tops on their levels checks, which wait on that lane (all in
[signoff/pending](signoff/pending)). Every other check of R62 to R64 passed.

The rectangular derivative's first run (R76) ends OPEN on its levels check
only, which waits on the spare lane (R75); every other check passed. Its run
with the flop and the hold stage (R94, on 4edbeda) ends the same way. Its part of `make
signoff` (`make signoff-rect`, R75 and R76 on a clean clone of 3963219, empty
HOME) took 66 minutes (builds 5, the spare lane's sign-off 15, the derivative's
46), with a peak of 21.7 GB of the machine's memory in use (sampled every
10 s, during the derivative's sign-off).
CI does not build the derivative: the spare lane's route, 850 MHz round and
spare stage, the derivative's synthesis, placement and floorplan check and its
early sign-off would add about two minutes to a CI run of 17 to 19 minutes,
against a limit of 20, so they run in `make signoff-rect` (where every one of
them passed) and not in `make ci`.

`make signoff` runs all twelve configurations as three parts, each of which
runs alone on a clean checkout: `make signoff-release-1.2` (the eight
configurations of release 1.2), `make signoff-spare-eco2` (the spare lane and
top and the ECO 2 top) and `make signoff-rect` (the spare lane and the
rectangular derivative). A top's sign-off takes up to 23.6 GB in one
process (sampled in the run of 1cddd1a), so two would not fit at once in the
47 GB machine with a margin, and the tops run in turn, as do the parts. The
whole is about nine hours, more than a session, so the parts run on clean
clones of one commit. Release 1.3's two parts ran on 1cddd1a:

| part | configurations | run | time | result |
|---|---|---|---|---|
| `signoff-spare-eco2` | spare lane, spare top, ECO 2 top | R62 to R64, clean clone of 1cddd1a, empty HOME, 2026-12-24 16:43 to 19:10 | 146 min | exit 0; verdicts as above; the 15 release 1.2 databases that it builds (820 MHz, 850 MHz, 850 MHz ECO 1) matched [runs/sha256_fc23cb0.txt](runs/sha256_fc23cb0.txt) ([runs/sha256_1cddd1a_spare.txt](runs/sha256_1cddd1a_spare.txt)) |
| `signoff-release-1.2` | the eight of release 1.2 | R65 to R72, clean clone of 1cddd1a, empty HOME, 2026-12-24 20:26 to 2026-12-25 01:55 | 328 min | exit 0; every figure and verdict of R49 to R56; all 24 SHA-256 of [runs/sha256_fc23cb0.txt](runs/sha256_fc23cb0.txt) again ([runs/sha256_1cddd1a.txt](runs/sha256_1cddd1a.txt)) |

Both parts together took 474 minutes on clean clones of 1cddd1a
([runs/spare.rst](runs/spare.rst)), and gave release 1.3 (below).

The parts first ran for release 1.4 on clean clones of 3963219, before the
register port ECO, so these runs judged databases without the third request
flop:

| part | configurations | run | time | result |
|---|---|---|---|---|
| `signoff-rect` | spare lane, rectangular derivative | R75, R76, clean clone of 3963219, empty HOME, 2026-12-25 03:34 to 04:41 | 66 min | exit 0; spare lane OPEN (mutants), derivative OPEN (levels); its own checks all passed; the spare lane's SHA-256 equal release 1.3's ([runs/sha256_3963219_rect.txt](runs/sha256_3963219_rect.txt)) |
| `signoff-spare-eco2` | spare lane, spare top, ECO 2 top | R77 to R79, clean clone of 3963219, empty HOME, 2026-12-25 04:48 to 06:58 | 129 min | exit 0; every figure and verdict of R62 to R64, no change to `signoff.csv`; all 24 databases that it builds equal release 1.3's SHA-256 ([runs/sha256_3963219_spare.txt](runs/sha256_3963219_spare.txt)); peak 23.1 GB in use |
| `signoff-release-1.2` | the eight of release 1.2 | not run on 3963219 | | |

Release 1.4's sign-offs with the flop did not run as these parts: each ran
alone on a clean clone of 44c5ba9 or 4edbeda with an empty HOME, two tops at a
time started at least 35 minutes apart (R82 to R97 but R91, under "Revisions
with the register port ECO" and in
[runs/request_stage.rst](runs/request_stage.rst)).

Their build steps alone (every level's GDS of the seven released revisions, no
sign-off) ran on a clean clone of 4f33dd5, whose build inputs for those
levels equal 3963219's, in 636 s, and all 33 final DEF, netlist and GDS files
equal release 1.3's SHA-256 ([runs/sha256_4f33dd5.txt](runs/sha256_4f33dd5.txt)).
The spare-cell line's verdicts on 3963219 are those of R77 to R79; the eight
of release 1.2 wait for that part's sign-offs on 3963219.
`make handoff-850-spare handoff-850-eco2` wrote both hand-off folders in the
clone of the spare-cell part (40 s). CI passed on a clean clone of 1cddd1a
with an empty HOME in 1,123 s (18.7 min), beside the build and lane sign-off
of that part.

The whole `make signoff SIGNOFF_FLAGS=--record` of all eight configurations
on a clean clone of fc23cb0 with an empty HOME (R49 to R56) ran in 288
minutes (03:21 to 08:10 on 2026-12-24), exit 0, with the five top sign-offs
in turn under the lock. It gave every figure and verdict of R35 to R40 and of
R46 and R48 again, and rebuilt the final DEF, netlist and GDS of both levels of
the 820 MHz, 850 MHz and 1 GHz revisions to the SHA-256 of R35 to R40 and the
ECO 1 tops to those that R46 and R48 judged
([runs/sha256_fc23cb0.txt](runs/sha256_fc23cb0.txt)).
`make handoff-850-eco1 handoff-1000-eco1` then wrote the two ECO 1 hand-off
folders in the same clone (26 s). CI (`make ci`) passed on a clean clone of
b76ce8d with an empty HOME in 1,019 s (17 min) while the run's 850 MHz ECO 1
sign-off shared the machine, and on 123c443, whose files differ from this
commit's in the README and records only, in 1,120 s (18.7 min) on an idle
machine ([runs/eco1.rst](runs/eco1.rst), section 9).

Closed: the specification and reference model, the RTL (frozen at 15fc58f),
the self-checking testbench, both levels at 820 MHz to GDS with positive slack
in both modes, in flat timing and within the IR drop shares, the timing ECO to
850 MHz (one round a level, nothing to repair, proved equivalent, flat timing
positive), the timing ECO to 1 GHz (two rounds a level of Vt swaps and
in-place sizing within the limits, proved equivalent, setup, hold and flat
timing positive, IR within its shares at the lane's measured 1 GHz power; see
[runs/eco_1000.rst](runs/eco_1000.rst)), the hand-off views of the three
revisions, a scan shift through every chain, the router's own commands in the
top's route stage moved into a hook under `tools/`, and GDS files that two
builds of one database write to the same bytes at both levels. `make signoff`
on a clean clone with an empty HOME rebuilt both levels to the same databases
as the runs before, ran all six sign-offs and every own check, and gave the
figures above. Its time is a figure of the run and the machine: 70 minutes for
R17 to R20 (four sign-offs), 151 minutes for a clean clone of 3b94d52 on a
different machine, 65 minutes for R21 to R24, and, with the 1 GHz revision,
73 minutes for R29 to R33 (11:39 to 12:52), in which the 1 GHz top's
sign-off was killed by the out-of-memory killer with three top sign-offs at
once (R34 then ran alone in the same clean clone, 12:43 to 13:30). The three
top sign-offs now take one lock in turn (b00323a for the two revisions,
0a95b8f for the base too), and the whole run of 0a95b8f, R35 to R40, ran all
six configurations and every own check in one pass in 191 minutes (15:11 to
18:22), exit 0 ([runs/closure.rst](runs/closure.rst)). With the two ECO 1
tops, the whole run of fc23cb0 (R49 to R56) took 288 minutes (03:21 to 08:10),
exit 0, most of it the five top sign-offs of 49 to 57 minutes each in turn.

## Releases

Each release is named by the commit whose files gave its figures. The
repository carries no tags.

Release 1.4 is commit 4edbeda, which adds the rectangular derivative and the
register port's third request flop in every revision. Its clean clone rebuilt
every level of the eight revisions ([runs/sha256_4edbeda.txt](runs/sha256_4edbeda.txt)),
the 33 final files of the L revisions to the SHA-256 of 44c5ba9, whose clean
clone gave the L tops' and the lanes' sign-offs, and the derivative with its
hold stage, which R94 judged. It delivers the eight revisions, not signed off,
with the open items listed under Status. Later commits add the hold stage's
picture target, records and documents; none changes a build input. Commit 3963219, which added the derivative, and every earlier
release lack the flop: their register port performs a write raised in the
first `clk_reg` cycle of a port reset.

Release 1.3 is commit 1cddd1a, whose files gave every figure of the
spare-cell and ECO 2 tables above in R62 to R64 and every figure of release
1.2 again in R65 to R72, the two parts of `make signoff` on clean clones of
that commit. It delivers the seven revisions (820 MHz, 850 MHz, 1 GHz,
850 MHz ECO 1, 1 GHz ECO 1, 850 MHz spare and 850 MHz ECO 2), not signed off,
with the open items listed under Status: the lane's mutant score at every
lane revision, each top's levels check that waits on it, and at 850 MHz the
frozen check that cannot judge a round that changed nothing. The release 1.2
databases in it are byte for byte those of fc23cb0. Later commits add an
optional list of build folders to `scripts/release_sums.sh`, the ECO 2 steps
to the tools README, records (the runs' SHA-256 lists, runs/ and the wording
of `signoff/pending`) and the README; none changes a build input.

Release 1.2 is commit fc23cb0, whose files gave every figure of the ECO 1
table above in the whole run R49 to R56, and the figures of release 1.1 again.
It delivers the five revisions (820 MHz, 850 MHz, 1 GHz, 850 MHz ECO 1 and
1 GHz ECO 1), not signed off, with the open items listed under Status: the
lane's mutant score at every revision, each top's levels check that waits on
it, and at 850 MHz the frozen check that cannot judge a round that changed
nothing. Later commits add records (the run's SHA-256 list and its generator,
`scripts/release_sums.sh`), documents and the wording of the reasons in
`signoff/pending` only.

Release 1.1 is commit ecf2e1d, whose files gave every figure of the 820 MHz,
850 MHz and 1 GHz columns above in R29 to R34. It delivers the three
revisions, not signed off, with the open items listed under Status: the lane's
mutant score at every revision, the top's levels check that waits on it, and
at 850 MHz the frozen check that cannot judge a round that changed nothing.
Later commits add records and documents, make `make signoff` run the base
top's sign-off under the same lock as the revisions' (0a95b8f, whose whole run
R35 to R40 repeated every figure of the release), and add the ECO 1 revisions,
which leave the release 1.1 databases unchanged: a clean clone of 7a5861a
rebuilt the final DEF, netlist and GDS of both levels of all three to the
same SHA-256 as R35 to R40.

Release 1.0 is commit 13619c5 (820 and 850 MHz, R17 to R20).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog: `common/` wrappers, `lane/` the lane partition, `top/` the top level |
| `tb/` | the top-level testbench, the reset check bench, and simulation models of the memories and the clock-gate cell |
| `model/` | the reference model, its self-tests, and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes of each level, and the 850 MHz and 1 GHz additions |
| `flow/` | the Tcl flow: library, and the stages of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the timing ECO rounds to 850 MHz and to 1 GHz, their analysis scripts, the ECO 1 script, the spare-cell script, the ECO 1 and ECO 2 RTL and bench patches that make applies to copies, and make includes |
| `scripts/` | the project's own checks (floorplan and scan targets, Vt share, scan chain trace, ECO limits, macro monitor generator) and the release's SHA-256 list |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command, which is its sign-off, and the tools
listed in [tools/README.rst](tools/README.rst) for synthesis, layout, simulation
and equivalence, plus OpenROAD, Verilator, Python 3 and GNU make. Only a
`signoff run` that ends in SIGNOFF PASS signs a level off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, bench, coverage and mutants at both levels and of the patched ECO 1 top, the bench of the patched ECO 2 top, the lane to GDS and its views, both flows through placement with their floorplan checks, equivalence of the placed lane, early sign-off of both levels, Vt share, the four-state reset check, the scan shift through the routed lane, the later revisions' design descriptions and the macro monitor |
| `make place-lane`, `make place-top` | synthesis, floorplan, power grid, scan swap and placement of one level |
| `make gds-lane`, `make gds-top` | each level through clock tree, routing and fill to GDS |
| `make views-lane`, `make views-top`, `make spef-lane`, `make spef-top` | LEF and Liberty for each corner of both levels, and SPEF of both levels |
| `make signoff` | the whole sign-off of all twelve configurations from a clean checkout, as its three parts in turn; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make signoff-release-1.2` | both levels to GDS, the ECO rounds and the ECO 1 change, the sign-off of the five revisions of release 1.2 (eight configurations: lane and top at 820 MHz, 850 MHz and 1 GHz, and the two ECO 1 tops), and the project's own checks of them |
| `make signoff-spare-eco2` | the 850 MHz line built up to its routed ECO 1 top, the spare lane and top and the ECO 2 top, their three sign-offs in turn, and their own checks (SPEF, flat timing, scan shift, ECO 2 equivalence, design check, hand mutants) |
| `make eco-lane`, `make eco-top` | ECO round 1 of each level at 850 MHz on a copy of the routed 820 MHz database |
| `make check-eco`, `make equiv-eco` | the limits of each ECO round against its start, and its equivalence with the RTL |
| `make signoff-lane-850`, `make signoff-top-850` | the sign-off of the 850 MHz revision |
| `make analyse-1000` | the routed 820 MHz databases timed unchanged at 1,000 ps, by path class, with the ten worst paths |
| `make eco-1000-lane`, `make eco-1000-top` | the 1 GHz ECO rounds of each level, each on the database of the round before it |
| `make check-eco-1000`, `make equiv-eco-1000` | the limits of each 1 GHz round and of the revision, and each round's equivalence with the RTL (`make check-eco` covers both revisions) |
| `make signoff-lane-1000`, `make signoff-top-1000` | the sign-off of the 1 GHz revision |
| `make flat-classes-1000`, `make excerpts-1000`, `make picture-lane-1000`, `make picture-top-1000` | flat timing by path class before and after each round, the worst paths before and after, and the layouts with the changed cells marked |
| `make synth-request-stage`, `make equiv-request-stage`, `make equiv-request-stage-unchanged`, `make picture-request-stage` | the RTL's own synthesis, the L top's reference; equivalence of the routed top after the register port ECO (`eco/request_stage.tcl`, run by `make route-top`) with the RTL, and the seen difference of the route before it; a picture of the two added cells |
| `make eco1-sources`, `make synth-eco1` | the patched copies of the RTL and bench under `build/eco1/src/`, and the synthesis of the patched top |
| `make eco1-top-850`, `make eco1-top-1000` | the ECO 1 change on the routed 850 MHz and 1 GHz tops (`eco/first_error.tcl`) |
| `make check-eco1`, `make equiv-eco1`, `make scan-shift-eco1`, `make flat-timing-850-eco1`, `make flat-timing-1000-eco1` | the change's limits against each routed top, equivalence with the patched RTL (and the unchanged top's seen difference), scan shift and flat timing of both ECO 1 tops |
| `make function-top-eco1`, `make signoff-top-850-eco1`, `make signoff-top-1000-eco1` | bench, coverage and mutants of the patched top, and the sign-off of each ECO 1 top |
| `make handoff`, `make handoff-820`, `make handoff-850`, `make handoff-1000`, `make handoff-850-eco1`, `make handoff-1000-eco1`, `make handoff-850-spare`, `make handoff-850-eco2` | GDS, LEF, Liberty, netlist, one SPEF and SDC of both levels for one or all revisions (the ECO 1, spare and ECO 2 tops with their DEF), under `build/handoff/` |
| `make spare-lane`, `make spare-top`, `make views-lane-850-spare`, `make gds-top-850-spare`, `make picture-spare` | the spare-cell islands in the routed 850 MHz lane and 850 MHz ECO 1 top (`eco/spare.tcl`), their views, GDS and pictures |
| `make signoff-lane-850-spare`, `make signoff-top-850-spare`, `make handoff-850-spare` | the sign-off and hand-off of the spare-cell revision |
| `make eco2-sources`, `make synth-eco2`, `make bench-top-eco2`, `make function-top-eco2`, `make eco2-mutants` | the ECO 2 patched copies under `build/eco2/src/`, their synthesis, the bench alone or with coverage and mutants, and the hand mutants of the new logic |
| `make eco2-top`, `make gds-top-850-eco2`, `make views-top-850-eco2`, `make picture-eco2` | the metal-only ECO 2 change on the routed spare top (`eco/stop_on_error.tcl`), its GDS, views and pictures |
| `make equiv-eco2`, `make flat-timing-850-eco2`, `make scan-shift-850-eco2`, `make signoff-top-850-eco2` | equivalence of the ECO 2 top with the RTL patched by ECO 1 and ECO 2 (and the unchanged spare top's seen difference, `equiv-eco2-unchanged`), its flat timing, scan shift and sign-off |
| `make signoff-rect` | the derivative's part of `make signoff`: the spare lane built as released and checked against release 1.3's SHA-256, the derivative built to GDS, the spare lane's and the derivative's sign-offs in turn, and its own checks beside them |
| `make synth-rect`, `make place-rect`, `make route-rect`, `make hold-rect`, `make gds-rect`, `make views-rect`, `make spef-rect`, `make picture-rect`, `make picture-hold-rect` | the rectangular derivative's synthesis at 1,176 ps and its layout stages (`flow/rect/` for floorplan, buffers, pins, spare islands and the hold stage after the route, the top's scripts for the rest), views, SPEF and pictures |
| `make check-floorplan-rect`, `make check-floorplan-rect-bad`, `make early-rect`, `make check-rect-lane`, `make power-sources-rect`, `make check-power-sources-rect` | the derivative's floorplan check and its seen failure, early sign-off, the lane's SHA-256 against release 1.3, and its own bump feed points |
| `make signoff-top-850-rect`, `make flat-timing-850-rect`, `make flat-named-850-eco2`, `make scan-shift-850-rect`, `make equiv-rect`, `make four-state-rect`, `make handoff-850-rect` | the derivative's sign-off, flat timing with named path classes (and the same classes in the L's ECO 2 top), scan shift, equivalence, four-state reset check of the netlists and hand-off |
| `make macro-watch` | the top testbench with a monitor of every lane macro's enables |
| `make flat-timing`, `make flat-timing-850`, `make flat-timing-1000` | flat timing of the routed top with its four lanes, in both modes at the slow and fast corners, at each revision's period |
| `make scan-shift` | a pattern shifted through every chain of the routed lane and top netlists |
| `make power-sources-top` | copies the bump feed points of the built top grid to `signoff/ibwt_top.power.toml` |
| `make check-floorplan` | floorplan and scan targets of both placed levels |

`build/` holds every generated file. A clean checkout rebuilds it with these
commands.
