# Fluorite-IBWT

Fluorite-IBWT is the inverse Burrows-Wheeler transform engine of a storage
decompression accelerator. Each 4 KiB page arrives on a 128-bit stream as the
last column of four independent 1 KiB blocks, and leaves, decoded and in arrival
order, on another. The top level (`ibwt_top`) hands whole pages to four
identical lane partitions (`ibwt_lane`), each of which counts, scatters and
walks the four blocks of a page. The block is built in ASAP7 with 92 SRAM
macros for 820 MHz, and raised to 850 MHz by a timing ECO on the routed
databases. It is not signed off: both revisions end SIGNOFF OPEN at every
level, on the items under Status.

![Routed top](doc/images/ibwt_top_route.png)

*The routed top (run R10): lanes 0 and 1 in the west leg with lanes 2 and 3
mirrored below them, the top's logic and the eight output buffers south of the
notch. The routed lane (run R4) is in
[doc/images/ibwt_lane_route.png](doc/images/ibwt_lane_route.png). Both pictures
are made by `make picture-lane picture-top`. R17 to R24 judged the same
databases as R4 and R10, at both revisions.*

## Targets and results

Two revisions are delivered: the base at 820 MHz and the same routed databases
raised to 850 MHz by a scripted timing ECO (`eco/`). Every figure below comes
from the whole `make signoff` run on a clean clone of commit 7e60c09 (runs R21
to R24, see [runs/](runs/README.rst)) unless the row names another run; the
clean run of release 1.0 (13619c5, R17 to R20) gave the same figures. Setup
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold at the fast corner.
Memory timing and power rest on typical-only views and are estimates.

| target | specification | 820 MHz | 850 MHz | run, commit |
|---|---|---|---|---|
| core clock | 820 MHz (1,219.5 ps), then 850 MHz (1,176 ps) | setup slack lane +168.9 ps, top +113.2 ps | setup slack lane +125.4 ps, top +71.4 ps | R21 to R24 at 7e60c09 |
| hold | no negative slack | lane +15.0 ps, top +7.6 ps | lane +15.0 ps, top +7.6 ps | R21 to R24 at 7e60c09 |
| flat timing, both modes | no negative slack | setup +95.9 ps, hold +8.0 ps | setup +68.6 ps, hold +8.0 ps | `make signoff` at 7e60c09 |
| ECO rounds | at most 3, each at most 5% of instances and 2% of cell area | n/a | one round a level; 0 instances changed, 0 um2 added at both levels | R13, R14 at 13619c5 |
| ECO equivalence | each round equal to the frozen RTL | n/a | EQUIVALENT at both levels | `make equiv-eco` at 7e60c09 |
| SLVT share | at most 32% of cells at every level, before and after the ECO (the plan's base budget is 17%) | 0% lane, 0% top | 0% lane, 0% top | R21 to R24 at 7e60c09 |
| lane power | at most the 90 mW a lane that the top's IR analysis assumes | 85.8 mW | 88.0 mW | R21, R23 at 7e60c09 |
| static IR drop | 3% a rail: 1% lane, 2% top | lane 0.50%, top 1.58% (VSS; VDD 1.08% in R12) | lane 0.52%, top 1.58% | R21 to R24 at 7e60c09 |
| DRC, LVS | clean | clean at both levels, no router markers | clean at both levels | R21 to R24 at 7e60c09 |
| throughput | about 3 bytes a cycle (goal 2,900 bytes per 1,000 cycles) | 3,443 | 3,443 | R21 to R24 at 7e60c09 |
| die area | lane at most 29,750 um2, top at most 252,400 um2 | 29,745 um2 (181.494 x 163.890 um), 252,385 um2 (L in 638.496 x 395.280 um) | unchanged | R21 to R24 at 7e60c09 |
| lane utilization, aspect | 46%, at most 1.3 | 44.8% routed, 1.11 | unchanged | R21 at 7e60c09 |
| channels between lanes | at most 12 um | 10.04 um | unchanged | R3 at 14e2eff |
| cells | about 26,000 a lane, 14,000 top (plan) | 26,455 lane, 7,303 top at synthesis; 33,372 and 14,566 placed | unchanged | R21, R22 at 7e60c09 |
| scan | 8 chains a level, shifted through the final netlists | lane 8 x 719 flops, top 3,118 to 3,119 a chain through all four lanes, all shifted | same netlists | `make signoff` at 7e60c09 |
| mutants | 85% caught | lane 83.3% (missed; open as a tool item), top 93.3% | lane 83.3% (missed; open as a tool item), top 93.3% | R21 to R24 at 7e60c09 |
| coverage | 90% lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | R21 to R24 at 7e60c09 |
| sign-off | SIGNOFF PASS at every level | not signed off: lane OPEN (mutants), top OPEN (levels) | not signed off: lane OPEN (mutants, frozen), top OPEN (frozen, levels) | R21 to R24 at 7e60c09 |

## Status

No level of either revision is signed off. Every check of the four sign-off
runs passed except these, each listed in [signoff/pending](signoff/pending):

- The lane's mutant score is 83.3% (25 of 30) against 85% (26 of 30), in both
  revisions. The sign-off's own analysis decides two of the five survivors
  (the difference spreads, and no port test within the specification reaches
  them) and leaves three undecided at its time limit of 15 s of CPU. Its
  `patience` setting, meant to lengthen time-outs, left every command line of
  the check unchanged at 40, so no patience is set and the item is listed as
  a tool item; one of the three set aside with its replacement caught would
  reach the bar ([runs/closure.rst](runs/closure.rst)). A monitor of the
  lane's macro enables (`make macro-watch`) catches three survivors (6, 12
  and 17) on hand-mutated copies and stands in for the undecided 17, but the
  sign-off's bench may not reach inside the design, so the score stands. No
  check of the project's stands in for the other two undecided survivors, 3
  and 26.
- Each top's `levels` check waits on its lane's open run.
- At 850 MHz the sign-off's `frozen` check stops with "frozen.start is the final
  layout itself", because the ECO round found nothing to repair and wrote the
  database unchanged. This is a tool item: the project's own ECO limits check
  (`make check-eco`) stands in, and shows 0 changed instances with macros,
  pins, outline, grid and clock tree unchanged. Tried again with signoff
  1.6d, the check stops the same way.

Closed: the specification and reference model, the RTL (frozen at 15fc58f),
the self-checking testbench, both levels at 820 MHz to GDS with positive slack
in both modes, in flat timing and within the IR drop shares, the timing ECO to
850 MHz (one round a level, nothing to repair, proved equivalent, flat timing
positive), the hand-off views of both revisions, a scan shift through every
chain, and the router's own commands in the top's route stage moved into a
hook under `tools/` with the same routed top to the last byte. `make signoff`
on a clean clone with an empty HOME rebuilt both levels to the same databases
as the runs before, ran all four sign-offs and every own check, and gave the
figures above. Its time is a figure of the run and the machine: 70 minutes for
R17 to R20, 151 minutes for a clean clone of 3b94d52 on a different machine,
65 minutes for R21 to R24 ([runs/closure.rst](runs/closure.rst)).

## Release 1.0

Release 1.0 is commit 13619c5, tagged `v1.0`, whose files gave every figure in
the table above in R17 to R20. It delivers both revisions, not signed off,
with the open items listed under Status. Later commits move the router's own commands of the
top's route stage into `tools/` (the routed top unchanged to the last byte),
restate the lane's mutant rows as tool items, and add records and documents.

Release 1.1, which needs SIGNOFF PASS at both 820 MHz levels, is not marked:
the lane stays open on its mutant score and the top on its levels check
through the lane. Release 1.0 stays the last release.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog: `common/` wrappers, `lane/` the lane partition, `top/` the top level |
| `tb/` | the top-level testbench, the reset check bench, and simulation models of the memories and the clock-gate cell |
| `model/` | the reference model, its self-tests, and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes of each level, and the 850 MHz addition |
| `flow/` | the Tcl flow: library, and the stages of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the timing ECO rounds to 850 MHz and their make include |
| `scripts/` | the project's own checks (floorplan and scan targets, Vt share, scan chain trace, ECO limits, macro monitor generator) |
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
| `make ci` | the test command: model self-tests, bench, coverage and mutants at both levels, the lane to GDS and its views, both flows through placement with their floorplan checks, equivalence of the placed lane, early sign-off of both levels, Vt share, the four-state reset check, the scan shift through the routed lane, the 850 MHz design descriptions and the macro monitor |
| `make place-lane`, `make place-top` | synthesis, floorplan, power grid, scan swap and placement of one level |
| `make gds-lane`, `make gds-top` | each level through clock tree, routing and fill to GDS |
| `make views-lane`, `make views-top`, `make spef-lane`, `make spef-top` | LEF and Liberty for each corner of both levels, and SPEF of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the ECO rounds, the whole sign-off of both revisions at both levels, and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco-lane`, `make eco-top` | ECO round 1 of each level at 850 MHz on a copy of the routed 820 MHz database |
| `make check-eco`, `make equiv-eco` | the limits of each ECO round against its start, and its equivalence with the RTL |
| `make signoff-lane-850`, `make signoff-top-850` | the sign-off of the 850 MHz revision |
| `make handoff`, `make handoff-820`, `make handoff-850` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels for one or both revisions, under `build/handoff/` |
| `make macro-watch` | the top testbench with a monitor of every lane macro's enables |
| `make flat-timing`, `make flat-timing-850` | flat timing of the routed top with its four lanes, in both modes at the slow and fast corners, at each revision's period |
| `make scan-shift` | a pattern shifted through every chain of the routed lane and top netlists |
| `make power-sources-top` | copies the bump feed points of the built top grid to `signoff/ibwt_top.power.toml` |
| `make check-floorplan` | floorplan and scan targets of both placed levels |

`build/` holds every generated file. A clean checkout rebuilds it with these
commands.
