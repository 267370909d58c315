# Fluorite-IBWT

Fluorite-IBWT is the inverse Burrows-Wheeler transform engine of a storage
decompression accelerator. Each 4 KiB page arrives on a 128-bit stream as the
last column of four independent 1 KiB blocks, and leaves, decoded and in arrival
order, on another. The top level (`ibwt_top`) hands whole pages to four
identical lane partitions (`ibwt_lane`), each of which counts, scatters and
walks the four blocks of a page. The block is built in ASAP7 with 92 SRAM
macros, signs off at 820 MHz and is raised to 850 MHz by a timing ECO on the
routed databases.

![Routed top](doc/images/ibwt_top_route.png)

*The routed top (run R10): lanes 0 and 1 in the west leg with lanes 2 and 3
mirrored below them, the top's logic and the eight output buffers south of the
notch. The routed lane (run R4) is in
[doc/images/ibwt_lane_route.png](doc/images/ibwt_lane_route.png). Both pictures
are made by `make picture-lane picture-top`.*

## Targets and results

Figures name the run (see [runs/](runs/README.rst)) and the commit whose files
made them. Setup is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold at
the fast corner. Memory timing rests on typical-only views and is an estimate.
The lane's layout files have not changed since b6ebe5c.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, base | 820 MHz (1,219.5 ps) | sign-off setup slack: lane +168.9 ps, top +113.2 ps; hold +15.0 ps and +7.6 ps | R11, R12 at 61b59c0 |
| flat timing, both modes | no negative slack | setup +95.9 ps, hold +8.0 ps (all lanes and the top, both modes, slow and fast) | R10 at 9287ca6 |
| core clock after the ECO | 850 MHz (1,176 ps) | not run | |
| throughput | about 3 bytes a cycle (goal 2,900 bytes per 1,000 cycles) | 3,443 on the workload run of the testbench | R11 at 61b59c0 |
| SLVT share | at most 17% of cells at the base | 0% at both levels | R4, R10 |
| lane utilization | 46% | 44.8% routed | R4 at b6ebe5c |
| channels between lanes | at most 12 um | 10.04 um | R3 at 14e2eff |
| lane aspect | at most 1.3 | 1.11 (181.5 x 163.9 um die) | R4 at b6ebe5c |
| cells | about 26,000 a lane, 14,000 top | 26,455 lane, 7,303 top at synthesis; 33,372 and 14,566 placed | R11, R12 at 61b59c0 |
| static IR drop | 1% lane, 2% top | lane 0.50%, top 1.58% (worst net, VSS; VDD 1.08%) | R11, R12 at 61b59c0 |
| DRC, LVS | clean | clean at both levels, no router markers | R11, R12 at 61b59c0 |
| scan | 8 chains a level, shifted through the final netlists | lane 8 x 719 flops, top 3,118 to 3,119 flops a chain through all four lanes, all shifted | R10 at 9287ca6 |
| mutants | 85% caught | lane 83.3% (missed), top 93.3% | R11, R12 at 61b59c0 |
| coverage | 90% lines and branches | lane 100% and 100%, top 100% and 99.7% | R11, R12 at 61b59c0 |
| sign-off | SIGNOFF PASS at every level | not signed off: lane SIGNOFF OPEN (mutants), top SIGNOFF OPEN (levels, through the lane) | R11, R12 at 61b59c0 |

## Status

Closed: the specification (doc/), the reference model, the RTL of both levels,
the self-checking testbench, and both levels through synthesis, scan, clock
tree, routing and GDS at 820 MHz with no router markers, positive setup and
hold slack in both modes at both levels and in flat timing, the top's IR drop
within its 2% share, and a scan shift through every chain of both final
netlists.

RTL freeze: the RTL is frozen at commit 15fc58f, unchanged since. Measured at
synthesis: 26,455 cells a lane and 7,303 in the top (113,078 cells over all
levels; the top counted 7,321 at the freeze, before its scan input timing
changed). The lane's die is 181.494 x 163.890 um (29,745 um2) for 46% target
utilization. The top's die is the L in a 638.496 x 395.280 um box
(252,385 um2).

Open, each listed in [signoff/pending](signoff/pending): the lane's mutant
score (83.3% against 85%) and, through it, the top's levels check. The five
surviving mutants leave the ports unchanged as far as reading shows, and for
the chaser's one a one-cycle proof and port traces of every run agree, so no
sharper test was found. The top passes every other check. The ECO to 850 MHz
is not started. The design is not signed off.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog: `common/` wrappers, `lane/` the lane partition, `top/` the top level |
| `tb/` | the top-level testbench, the reset check bench, and simulation models of the memories and the clock-gate cell |
| `model/` | the reference model, its self-tests, and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes of each level |
| `flow/` | the Tcl flow: library, and the stages of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks (floorplan and scan targets, Vt share, scan chain trace) |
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
| `make ci` | the test command: model self-tests, bench, coverage and mutants at both levels, the lane to GDS and its views, both flows through placement with their floorplan checks, equivalence of the placed lane, early sign-off of both levels, Vt share, the four-state reset check and the scan shift through the routed lane |
| `make place-lane`, `make place-top` | synthesis, floorplan, power grid, scan swap and placement of one level |
| `make gds-lane`, `make gds-top` | each level through clock tree, routing and fill to GDS |
| `make views-lane`, `make views-top`, `make spef-lane`, `make spef-top` | LEF and Liberty for each corner of both levels, and SPEF of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make flat-timing` | flat timing of the routed top with its four lanes, in both modes at the slow and fast corners |
| `make scan-shift` | a pattern shifted through every chain of the routed lane and top netlists |
| `make power-sources-top` | copies the bump feed points of the built top grid to `signoff/ibwt_top.power.toml` |
| `make check-floorplan` | floorplan and scan targets of both placed levels |

`build/` holds every generated file. A clean checkout rebuilds it with these
commands.
