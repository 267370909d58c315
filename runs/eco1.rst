Functional ECO 1: the FIRST_ERROR register (R41 to R56)
=======================================================

The accelerator's driver asked for the number of the first flagged page, so
that it can have the host send that page again without watching ``out_tuser``
on every output page. The change came after the 850 MHz and 1 GHz tops were
routed and judged, so it is made as a functional ECO on those two routed tops
and gives two new revisions, 850 MHz ECO 1 and 1 GHz ECO 1. The lanes do not
change. The 820 MHz base and the 850 MHz and 1 GHz revisions of release 1.1
stay as delivered.

Under the specification's rule for a change asked for as an ECO, the frozen
RTL, benches and scripts stay as they are, so that make rebuilds the released
databases unchanged. The change is three things: ``eco/first_error_rtl.patch``
and ``eco/first_error_tb.patch``, which make applies to copies under
``build/eco1/src/`` (a patch that no longer applies fails the build); the
script ``eco/first_error.tcl``, run by ``make eco1-top-850`` and
``make eco1-top-1000`` on each revision's routed top; and one sign-off
configuration per revision, ``signoff/ibwt_top-850-eco1.toml`` and
``signoff/ibwt_top-1000-eco1.toml``, with the locked limits of the revision,
a ``[frozen]`` table and its own period goal. Only the ECO revisions' design
descriptions (``designs/ibwt_top_850_eco1.json``, ``..._1000_eco1.json``,
written by ``make designs-eco1``) name the patched copies.

Every figure here is the flow's own, on wires extracted with the kit's rules,
unless it names a sign-off run.

1. The change
-------------

FIRST_ERROR is a 32-bit read-only register at ``0x18``. It takes the page's
number (the value of PAGES_IN just before the push) when a flagged page's order
entry is pushed while ERROR holds no set bit, after any clearing write of the
same cycle. The specification gives it as the ECO 1 revision of the register
map (*Fluorite-IBWT port and register specification*, "Register map",
"Revisions" and "Requests that meet"), and the reference model predicts it
for the ECO 1 revisions and 0 at ``0x18`` for the others
(``model/test_model.py``, eight new tests). The RTL patch adds 17 lines to
``ibwt_regs``. Synthesis of the patched top (``make synth-eco1``) gives 7,410
cells against 7,315, with 32 more registers on the plain ``clk_core``, and no
clock gate for them.

2. Bench
--------

The bench patch checks the register inside the twelve runs, with no new run.
Every run reads ``0x18`` with the other registers when idle. ``framing``,
``enables``, ``core_reset`` and ``register_reset`` check the capture of the
first flagged page (pages 1, 3, 4 and 2, so not only page 0), no capture while
ERROR holds a bit, capture again after a clear, 0 after a core reset, the
value kept through register-port resets and through reads held across them,
and ignored writes. ``registers`` lines a request up with a held-back last
beat: it searches for two releases one cycle apart at which a PAGES_IN read
sees the count before and after the push, fails if it finds none, and then
times six pages: a read in the capture cycle (old value) and one cycle later
(new value), a write that clears ERROR's last set bit in the push cycle (twice,
with ``0x4`` and ``0x1``: captures), one that clears one of two bits (holds),
and one that clears every bit a cycle after the push (holds). The ERROR value
read after each timed write shows that the write fell in the intended cycle.

The twelve runs took 4.99 s of simulation at 850 MHz and 5.11 s at 1 GHz in
the sign-off's bench check (the base bench: 3.21 s), within the bench's 40 s.
Twelve mutated copies of the patched RTL, each run through all twelve runs,
were each caught by a named check:

======================================  ==================================  ===========================================================
mutant                                  failing runs                        first message
======================================  ==================================  ===========================================================
the unpatched RTL                       framing, enables, core_reset,       ``after a short page: register 0x18 reads 0x00000000,
                                        register_reset, registers           expected 0x00000001``
capture while ERROR holds a bit         framing, registers                  ``... reads 0x00000005, expected 0x00000003``
number off by one                       five runs                           ``... reads 0x00000002, expected 0x00000001``
no clear on core reset                  core_reset                          ``after a two-edge core reset: ... 0x00000004, expected 0``
cleared by a register-port reset        register_reset                      ``read through a register-port reset gives 0x00000000,
                                                                            expected 0x00000002``
a read returns the new value            registers                           ``read in the cycle that it takes page 30 gives 0x0000001e,
                                                                            expected the old 0x00000014``
same-cycle clear ignored                registers                           ``ERROR's last bit cleared in the cycle of a flagged push:
                                                                            ... 0x0000001f, expected 0x00000020``
writes not ignored                      framing, register_reset, registers  ``after writing ones to FIRST_ERROR: ... 0x000000ff``
good pages captured too                 ten runs                            ``after the workload: ... 0x0000000f, expected 0``
ERROR_PAGES in place of PAGES_IN        five runs                           ``after a short page: ... 0x00000000, expected 0x00000001``
any clearing write captures             registers                           ``one of two ERROR bits cleared in the cycle of a flagged
                                                                            push: ... 0x00000022, expected 0x00000020``
capture one cycle late                  registers                           ``read one cycle after it takes page 31 gives 0x0000001e``
======================================  ==================================  ===========================================================

The sign-off's own mutant check on the patched top (R43, the function part
of ``make ci`` on a clean clone of 54a04b2) caught 28 of 30 (93.3%, one
proved equivalent) and 18 of 20 in control logic (90%), against bars of 26
and 14, with 100% of lines and branches. Its survivors are 13, 19, 95 and 98,
the same four as the 850 MHz revision's run, none in the new logic. Its draw
put no mutant into the FIRST_ERROR logic, so the score says nothing about the
new register; the hand mutants above do. Not tested: the number's wrap at
2^32, timed pushes of short or long pages and a core reset in the cycle of a
capture.

The patched bench did run at gate level, inside the sign-off's ``gatesim``
check, which an earlier version of this record missed: each of the twelve runs
on ``files.synth`` and on the routed ECO netlist of the top (flattened, with
the four lanes from their RTL), from three random starts and from all ones,
passed at both revisions in R46 and R48 (whose only open check was
``levels``), and with 24 of 24 items in R55 and R56 (section 9). Its build names ``build/eco1/src/tb/ibwt_tb.sv`` and
``build/eco1/src/rtl/top/ibwt_regs.v``, and the flattened netlist holds the
``first_error`` flops.

3. The netlist change
---------------------

No tool computes a functional patch, so ``eco/first_error.tcl`` builds the
new logic from cells, in the form of the patched RTL, and taps only registers
of the register block and three nets:

- ``counted``, a buffer on the enable of the ERROR_PAGES counter's clock gate,
  which is ``flagged push | core_reset``. A first try took the push and the
  flags from the distributor's flops at the west edge: their nets, already
  long, then broke the slew limit by up to 813 ps and took setup at 850 MHz to
  -287 ps on the distributor's own paths. While ``core_reset`` is high, D is 0
  whatever ``counted`` is, so the gate enable serves.
- the core reset, on the tree net whose driver is nearest the register block
  (``net2378``, 6.9 um away), through one isolating buffer and four
  inverters, one for each group of eight bits.
- ``scan_en``, through one buffer on the scan enable net of the flop that the
  new flops are stitched in ahead of. It was a BUFx2 in the first sign-off run
  (R44), which passed its electrical check with 314 ps of slew at the far SE
  pin of ``first_error[20]`` against the limit of 320 ps; it is a BUFx4 since.

The clear of ERROR leaves the core reset out of its access term, since a core
reset clears the register whatever it captures. A second try had kept it in,
and the reset tree's late arrival then gave a path of ten stages into the new
flops at -23.1 ps (850 MHz). The read path ORs ``access & word 6 &
first_error[i]`` into the D pin of ``core_rdata[i]``; the frozen read mux
gives 0 for word 6, and the reset comes last into that select.

Cells added, by kind, the same at both revisions (``build/top*_eco1/reports/first_error.changed.txt``):

=====================  =====  =========================================================
cell                   count  use
=====================  =====  =========================================================
SDFHx1_ASAP7_75t_R     32     the register, the top's scan flop type
AOI221x1_ASAP7_75t_R   32     next state: ~reset & (capture ? PAGES_IN : FIRST_ERROR)
NOR2x1_ASAP7_75t_R     32     read term, select and FIRST_ERROR bit
OR2x2_ASAP7_75t_R      32     read term ORed into the frozen read data
AND2x4, NAND2x2        4, 4   capture and its complement, one pair a group of eight
NAND2x1                4      read select with the reset, one a group
INVx2                  4      core reset, one a group
INVx1                  7      true polarity of register outputs (QN only)
AND2x2, AND4x1 (2),    5      request open, word decode, write to ERROR
AND5x1
AOI21x1 (3), NOR3x1    4      ERROR bits held after the clear
BUFx4 (2), BUFx2       3      the counted and scan enable taps (BUFx4), the reset tap
=====================  =====  =========================================================

Rewired start cells: the 32 ``core_rdata`` flops (D, now from the new OR)
and ``u_regs.lane_en[3]`` (SI, now from the last new flop). No cell is
removed, moved or resized, and none changes master.

``make check-eco1`` (``scripts/eco_check.py``) against each revision's routed
top:

==================================  ==================  ==================
figure                              850 MHz ECO 1       1 GHz ECO 1
==================================  ==================  ==================
cells at the start                  14,566              14,566
cells added                         162 (1.11%)         162 (1.11%)
cells resized, moved, removed       0, 0, 0             0, 0, 0
added cell area                     27.05 um2 (1.492%)  27.05 um2 (1.492%)
SLVT cells after                    0 (0%)              84 (0.57%), none new
macros, taps, pins, outline, grid   unchanged           unchanged
clock tree cells                    214, unchanged      214, unchanged
new sinks on clock nets             32                  32
nets routed again, nets added       102, 162            99, 162
==================================  ==================  ==================

The count is 162 instances of the timing ECO's 5% (728) and 27.05 um2 of its
2% (36.2 um2). The script's check of the clock nets fails when the new
flops are not named as new sinks (seen with ``--new-sinks 'u_regs.spare*'``:
"clock nets with changed pins 4 of 216 FAIL").

Every start cell is LOCKED while the new cells are legalized, and the script
fails if one moved. The cells start beside what they serve (each flop and its
AOI221 beside its PAGES_IN bit, each read gate beside its ``core_rdata`` flop,
the control beside ERROR) in the register block at the south edge of the east
leg. The legalizer moved one cell (``eco1_error_held_2``) 4.3 um and every
other one less than 12 rows (3.2 um). Only the nets with a
new or changed pin are routed again, and the router ended with no violation.

.. image:: ../doc/images/ibwt_top_eco1_register_block.png

*The register block of the 1 GHz ECO 1 top (x 395 to 440 um, y 0 to 35 um),
added cells in red, made by* ``make picture-eco1``. *The whole tops with the
cells marked are* ``doc/images/ibwt_top_eco1_850.png`` *and*
``doc/images/ibwt_top_eco1_1000.png``.

4. Clock
--------

The new flops join the existing ``clk_core`` leaves that clock at least four
of the register block's flops, eight to a leaf, each to the nearest leaf with
room, and never past the tree's cluster of 24. No clock cell is added. A first
try also used ``clknet_leaf_4``, which drives the counters' clock gates and
runs about 60 ps early at the slow corner: its seven new flops started hold
paths into the others, and hold repair added 72 to 82 buffers. Left out, the
change needed no hold buffer at all.

Slew at each leaf's start sinks and the range of their clock arrival (ps),
before / after, 1 GHz ECO 1 (``first_error.clock_before.txt``,
``..._after.txt``; late arrival at the slow corner, early at the fast one):

========================  =====  ===  ============  ===========  ===========================  ===========================
leaf                      sinks  new  slew slow     slew fast    arrival slow                 arrival fast
========================  =====  ===  ============  ===========  ===========================  ===========================
clknet_leaf_11_clk_core   14     8    20.0 / 26.8   9.4 / 12.1   634.4-634.9 / 638.3-638.9    310.2-310.6 / 311.8-312.3  
clknet_leaf_22_clk_core   14     8    28.8 / 43.0   11.5 / 16.2  636.6-637.3 / 643.0-644.0    304.6-305.1 / 306.7-307.6  
clknet_leaf_23_clk_core   14     8    29.2 / 45.1   11.5 / 17.1  636.5-637.4 / 643.8-644.7    304.4-305.1 / 307.0-307.8  
clknet_leaf_24_clk_core   10     8    27.3 / 42.7   11.2 / 16.6  636.1-636.5 / 643.5-644.2    304.6-304.9 / 307.4-308.0  
========================  =====  ===  ============  ===========  ===========================  ===========================

The leaves' slew rose by 7 to 16 ps at the slow corner, to at most 45.2 ps,
and their start sinks' arrival by 4 to 7 ps at the slow corner and 2 to 3 ps
at the fast one. The 850 MHz ECO 1 top gave the same within 0.6 ps (45.2 ps
the highest slew). The sign-off's clock slew check is in section 8.

5. Scan
-------

The 32 flops join chain 0 ahead of ``u_regs.lane_en[3]``, after
``u_regs.error_bits[2]``, in the order of a walk from each flop to the nearest
next one (``first_error.scan_order.txt``). The 32 added inversions leave the
chain's polarity as it was. Chain 0 grows from 3,118 to 3,150 flops (own
segment 242 to 274); the others stay at 3,118 and 3,119. ``make
scan-shift-eco1`` traced the chains from each ECO netlist and shifted a
pattern through all eight with the revision's four lanes: SCAN SHIFT PASS at
both revisions. The 1 GHz netlists hold SLVT cells, so their shift reads the
SLVT cell models too; without them it stopped on the missing modules.

6. Timing
---------

Top, before and after the change, flow figures (ps):

=============  ============  =========  ==========  ============  ===========
revision       state         setup      hold        shift setup   shift hold
=============  ============  =========  ==========  ============  ===========
850 MHz        before        +62.4      +8.0        +284.0        +8.0
850 MHz ECO 1  after (R41)   +62.4      +7.9        +284.0        +7.9
1 GHz          before        +26.6      +8.0        +283.9        +8.0
1 GHz ECO 1    after (R42)   +26.6      +7.9        +283.9        +7.9
=============  ============  =========  ==========  ============  ===========

The top's worst hold stays the register port input ``reg_addr[5]`` into
``u_reg_if.request_word[3]``. No
slew, capacitance or fanout limit is missed. Worst paths through the new logic
and into the new flops (``first_error.*.new_logic.*.txt``,
``*.new_flops.*.txt``), before repair (placement estimates, cells not yet
legalized) and after routing:

===========  ==================================  ======================================  =========  ========
revision     check                               path                                    before     after
===========  ==================================  ======================================  =========  ========
850 ECO 1    setup, through new logic            core_reset to core_rdata[7] D           +166.5     +178.9
850 ECO 1    setup, into the new flops           distributor flags to first_error D      +299.7     +309.4
850 ECO 1    hold, func, through new logic       pages_in[3] to first_error[3] D         +22.9      +29.4
850 ECO 1    hold, into the new flops            new scan link first_error[7] to [14]    +15.9      +19.4
850 ECO 1    hold, shift, clk_reg to clk_core    request_data[0] to first_error D        +14.3      +24.4
1 GHz ECO 1  setup, through new logic            core_reset to core_rdata[7] D           +83.0      +87.1
1 GHz ECO 1  setup, into the new flops           header_error to first_error[4] D        +147.5     +136.0
1 GHz ECO 1  hold, func, through new logic       pages_in[3] to first_error[3] D         +23.0      +29.0
1 GHz ECO 1  hold, into the new flops            new scan link first_error[7] to [14]    +16.0      +19.9
1 GHz ECO 1  hold, shift, clk_reg to clk_core    request_data[0] to first_error D        +14.3      +24.4
===========  ==================================  ======================================  =========  ========

Every new path met hold above the 5 ps repair margin before repair, so
``repair_design`` and the hold repair left the new cells as placed. Paths from
the synchronized core reset, the top's worst at 1 GHz before its rounds, were
not made worse: to ``u_regs.lane_en[0]`` +43.8 ps before and +48.3 ps after
at 1 GHz, +68.6 and +71.7 at 850 MHz (``first_error.*.reset.txt``). The
leaves that take new flops arrive a little later, which the reset path's
capture gains.

Flat timing with the revision's four lanes (``make flat-timing-850-eco1``,
``make flat-timing-1000-eco1``), worst slack in ps:

=============  ===============  ===============  ================  ================
revision       func slow setup  func fast hold   shift slow setup  shift fast hold
=============  ===============  ===============  ================  ================
850 MHz ECO 1  +70.0            +7.9             +291.6            +7.9
1 GHz ECO 1    +19.1            +7.9             +290.9            +7.9
=============  ===============  ===============  ================  ================

Hold at the slow corner was +29.0 ps at both, and setup at the fast corner
+322.7 and +251.6 ps. Before the change the flat figures were +68.6 and +19.1
ps setup, +8.0 and +7.9 ps hold (R38, R40).

7. Equivalence
--------------

``make equiv-eco1`` proves each ECO netlist equal to the patched RTL, with the
lanes as black boxes and the hints of ``make synth-eco1``: EQUIVALENT at both
revisions. The same job on the unchanged 850 MHz top must fail, and does:

.. code-block:: text

   Found difference for PO: reg_rdata[0] (index 0)
   diagnosis: registers without partner (none found): golden _1376_[0], golden _1376_[1], golden _1376_[2], golden _1376_[3] and 29 more
   diagnosis: 32 points rest on registers without partner and were not compared in full
   Verdict: NOT-EQUIVALENT (exit 1)

The 32 registers without a partner are FIRST_ERROR's bits in the reference.
The sign-off's ``equiv`` compares the routed netlist with
``build/eco1/synth/ibwt_top.v`` given as ``files.synth``: 1,973 of 1,973
registers' next states and 165 of 165 outputs proved equal at both revisions
(R46, R48), and its ``rtl`` check proved the same against the patched RTL.

Two project checks were seen to fail on a bad input: the patch step on a copy
of the RTL patch with one context line changed ("Hunk #1 FAILED at 39", make
exit 2), and ``scripts/design_revision.py`` on a description without
``rtl/top/ibwt_regs.v`` ("the description names no rtl/top/ibwt_regs.v").

8. Sign-off
-----------

R44 was the first whole sign-off of the 850 MHz ECO 1 top, with the BUFx2
scan enable tap. It passed every check but two: ``levels`` read a lane report
of this build folder that an older run had left at FAIL, and ``record`` had no
row yet. R45 and R47 ran the lane sign-offs of the two revisions again (OPEN,
on the mutant score and at 850 MHz the frozen tool item, as in R37 and R39),
and R46 and R48 ran the ECO 1 tops with ``--record``, from the working tree of
0e11ea1, which added their rows to ``runs/signoff.csv``:

==================================  ========================  ========================
figure                              850 MHz ECO 1 (R46)       1 GHz ECO 1 (R48)
==================================  ========================  ========================
verdict                             SIGNOFF OPEN: levels      SIGNOFF OPEN: levels
checks passed                       29                        29
setup, func, SS                     +73.5 ps (R38: +71.4)     +35.6 ps (R40: +36.4)
hold, FF                            +7.6 ps (R38: +7.6)       +7.6 ps (R40: +7.6)
frozen                              pass: 162 added, 0        pass: 162 added, 0
                                    removed, resized or       removed, resized or
                                    moved, 264 nets rerouted  moved, 261 nets rerouted
equiv, rtl                          pass                      pass
electrical, worst slew              242 ps at                 242 ps at
                                    ``eco1_capture_n_2/B``    ``eco1_capture_n_2/B``
clock slew, TT                      29.4 ps (limit 60) at     pass
                                    ``first_error[10]/CLK``
mutants                             28 of 30, control 18      29 of 30, control 18
                                    of 20                     of 20
coverage, lines and branches        100%, 100%                100%, 100%
power                               397.2 mW (R38: 397.2)     456.0 mW (R40: 456.0)
static IR drop                      1.58% VSS (R38: 1.58%)    1.81% VSS (R40: 1.81%)
DRC, LVS                            clean                     clean
==================================  ========================  ========================

The worst setup path at 850 MHz stays the core reset into
``u_regs.lane_en[0]``, 2.1 ps better than R38 because the leaves that took the
new flops arrive later; at 1 GHz it is the port ``in_tvalid`` into the
distributor, 0.8 ps below R40. The only open item of either run is ``levels``,
which waits on the lane's run (``signoff/pending``). The added power is below
0.1 mW; the top's power is almost all the lanes' fixed share.

A clean clone of 0e11ea1 with an empty HOME rebuilt every database in
10 minutes (22:25 to 22:35): the final DEF, netlist and GDS of both levels of
the 820 MHz, 850 MHz and 1 GHz revisions have the SHA-256 of R35 to R40
(lane ``ef7b211a...00c1`` and ``69ecda04...5e90``, top ``2f891751...a890b`` and
``1d2e64a4...dd77``, 1 GHz lane ``f2f8eca7...4b05``, top ``86246c84...b382``,
GDS ``a4d664e9...``, ``143486a9...``, ``00cb9a4a...``, ``2345d77e...``), and
the ECO 1 tops the same bytes as the working build that R46 and R48 judged
(850 MHz DEF ``5ab01262...``, netlist ``b3f8eb3b...``, GDS ``4b5c37e0...``;
1 GHz ``42cf9235...``, ``0330914e...``, ``2abad7cf...``). That rebuild ran no
sign-off; the whole run of section 9 did.

9. Whole run of the eight configurations (R49 to R56)
-----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of fc23cb0 with an
empty HOME and an empty build folder from 03:21:48 to 08:09:46 (288 minutes) on
2026-12-24, and ended ``make signoff: every step passed`` (exit 0). The final
databases of the three release 1.1 revisions were written by 03:46 and each ECO
1 top within a minute of the end of its revision's top sign-off (05:33 and
06:25). The three lane sign-offs ended by 03:45. The five top sign-offs took
the lock one after another, each 49 to 57 minutes: base 03:43 to 04:35, 850 MHz
to 05:32, 1 GHz to 06:24, 850 MHz ECO 1 to 07:13, and 1 GHz ECO 1 to 08:01. The
project's own checks followed (08:01 to 08:10: parasitics of every level, flat
timing of the five revisions, the ECO limits and equivalence of every round and
of ECO 1 (with the expected NOT-EQUIVALENT of the unchanged top at
``reg_rdata[0]``), the scan shift through every final netlist, the design
descriptions, the floorplan, four-state and macro monitor checks; each passed).
A CI run of b76ce8d shared the machine from 06:24 to 06:41. Verdicts::

    SIGNOFF OPEN ibwt_lane (not signed off): 26 passed; open: mutants
    SIGNOFF OPEN ibwt_top (not signed off): 27 passed; open: levels
    SIGNOFF OPEN ibwt_lane-850 (not signed off): 26 passed; open: mutants, frozen
    SIGNOFF OPEN ibwt_top-850 (not signed off): 27 passed; open: frozen, levels
    SIGNOFF OPEN ibwt_top-850-eco1 (not signed off): 28 passed; open: levels
    SIGNOFF OPEN ibwt_lane-1000 (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN ibwt_top-1000 (not signed off): 28 passed; open: levels
    SIGNOFF OPEN ibwt_top-1000-eco1 (not signed off): 28 passed; open: levels

These are R49 (lane), R50 (top), R51 (lane, 850 MHz), R52 (top, 850 MHz), R53
(lane, 1 GHz), R54 (top, 1 GHz), R55 (top, 850 MHz ECO 1) and R56 (top, 1 GHz
ECO 1). Figures:

=====  ==================  =======  ======  =========  =====  =================  ========
run    configuration       setup    hold    power      IR     mutants (control)  earlier
=====  ==================  =======  ======  =========  =====  =================  ========
R49    ibwt_lane           +168.9   +15.0   85.8 mW    0.50%  25/30 (19/20)      R35
R50    ibwt_top            +113.2   +7.6    396.5 mW   1.58%  28/30 (18/20)      R36
R51    ibwt_lane-850       +125.4   +15.0   88.0 mW    0.52%  25/30 (19/20)      R37
R52    ibwt_top-850        +71.4    +7.6    397.2 mW   1.58%  28/30 (18/20)      R38
R53    ibwt_lane-1000      +27.5    +15.2   103.05 mW  0.61%  25/30 (19/20)      R39
R54    ibwt_top-1000       +36.4    +7.6    456.0 mW   1.81%  29/30 (18/20)      R40
R55    ibwt_top-850-eco1   +73.5    +7.6    397.2 mW   1.58%  28/30 (18/20)      R46
R56    ibwt_top-1000-eco1  +35.6    +7.6    456.0 mW   1.81%  29/30 (18/20)      R48
=====  ==================  =======  ======  =========  =====  =================  ========

Setup (ps) is func at the slow corner, hold (ps) at the fast corner. Lines and
branches are 100% at every level, DRC and LVS clean, and cell area 4,682 um2
in each lane, 1,812.4 um2 in each release 1.1 top and 1,839.4 um2 in each
ECO 1 top. The ECO 1 tops pass 28 checks here against 29 in R46 and R48: the
difference is ``lock``, which passed in the working tree and reads N/A in a
clean clone, where it finds no locked limits to compare. Their ``frozen``
check passed (7 of 7 items) and ``gatesim`` 24 of 24 items.

Every figure and verdict of the release 1.1 configurations equals R35 to R40,
and those of the ECO 1 tops equal R46 and R48. The tool rows of
``signoff/pending`` were tried again in this run with signoff 1.6d: the lane's
mutant check gave the same five survivors and 25 of 30 at all three revisions,
and the 850 MHz frozen check stopped again on "frozen.start is the final layout
itself" at both levels. ``--record`` wrote ``runs/signoff.csv`` byte for byte
as committed, so the file has no diff. Flat timing (own check), func at the
slow corner and hold at the fast corner, in both modes: setup +95.9, +68.6,
+19.1, +70.0 and +19.1 ps and hold +8.0, +8.0, +7.9, +7.9 and +7.9 ps for the
820 MHz, 850 MHz, 1 GHz, 850 MHz ECO 1 and 1 GHz ECO 1 tops with their lanes,
as before.

SHA-256 of the run's final DEF, netlist and GDS at both levels of all five
revisions are in ``runs/sha256_fc23cb0.txt``, written by
``scripts/release_sums.sh`` from the run's build folder. Those of the
820 MHz, 850 MHz and 1 GHz revisions equal R35 to R40 (section 8 and
``closure.rst``), and those of the ECO 1 tops equal the build that R46 and R48
judged.

After the run, ``make handoff-850-eco1 handoff-1000-eco1`` in the same clone
(26 s, exit 0) wrote ``build/handoff/850_eco1/ibwt_top/`` and
``build/handoff/1000_eco1/ibwt_top/``: GDS, LEF, netlist, DEF, Liberty at the
slow, typical and fast corners, SPEF of the three corners (the same bytes at
each, since the flow extracts with the kit's one rules file) and the func and
shift SDC. The hand-off netlist and GDS are the same bytes as the final netlist
and GDS above, and the 1 GHz ECO 1 func SDC has the 1,000 ps clock with 30 ps
of setup uncertainty.

CI (``make ci``) passed on a clean clone of 123c443 with an empty HOME in
1,120 s (18.7 minutes), with nothing else running.

10. What is open
----------------

- No level is signed off. The lane's mutant score (25 of 30, tool item), the
  levels checks that wait on it, and the 850 MHz frozen check of a round that
  changed nothing (tool item) stay open as before.
- The bench does not test the page number's wrap at 2^32, timed pushes of
  short or long pages, or a core reset in the cycle of a capture.
