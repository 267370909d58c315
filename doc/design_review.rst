============================
Fluorite-IBWT design review
============================

The plan was reviewed against the requirements before any design work. Each
finding below was shown with a concrete failing case, and *Fluorite-IBWT design
specification* carries the fix. No requirement was eased. The last column
names the bench test (``test=...``) or the run that must show each fix, and the
results are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A bank queue that takes either all of a cycle's pushes or none
       deadlocks at depth 2 or 3. On a page of zeros all four blocks push to the
       same bank in each cycle, so three or four pushes meet a queue with
       fewer free entries and are refused forever.
     - serious
     - A queue takes pushes one at a time in a rotating block order until it
       is full, and only refused blocks stall. The bank index is skewed by
       four banks per block.
     - test=patterns (zero, identical-block and collision pages) at the built depth, model throughput runs at each depth
       from 2 to 6
   * - R2
     - The next header overwrites the origins of a page that waits for its
       chase. With ``out_tready`` held low, a lane holds two pages in its output
       buffers, one in the banks and one loaded, and the page in the banks
       starts from the loaded page's origins. It comes out rotated and not
       flagged.
     - serious
     - The origins move into the chaser's own start registers when a page's
       scatter ends.
     - test=stall, all lanes holding four pages with distinct origins
   * - R3
     - The count tables are never cleared. A lane that decodes an all-``A``
       block and later a block of 512 ``A`` and 512 ``B`` counts 1,536 of each,
       and entries land in the next block's range. The first page after reset
       counts from unknown contents.
     - serious
     - The loader writes zero to all count-table words during the load.
     - test=one_lane (pages with other symbols back to back on one lane), test=random, the four-state reset
       simulation
   * - R4
     - The order entry is pushed before the framing errors are known, so a
       page with ``in_tlast`` on an early data beat, or with none by beat 257,
       leaves with ``out_tuser`` low.
     - serious
     - The order entry is pushed with the page's last forwarded beat.
     - test=framing
   * - R5
     - A clock gate hides the synchronous reset. A counter whose gate is off
       through a core reset keeps its old value, and idle units stay unknown
       after power-up.
     - serious
     - Every gate's enable ORs in its domain's reset.
     - the four-state reset simulation, test=core_reset, test=registers
   * - R6
     - The register handshake breaks across either reset. A request raised
       during a register port reset still reaches the core and writes, and a
       core reset can clear the acknowledge and read data while the ``clk_reg``
       side captures them, or leave a request unanswered.
     - serious
     - ``reg_req`` passes three flops held low by the register port reset,
       and only the last is synchronized. The reset needs two ``clk_reg``
       cycles to leave its synchronizer, so a request first seen at the edge
       where ``rst_reg_n`` is first seen low is cleared before it reaches the
       core. The core clears its acknowledge in
       reset only once the synchronized request is low. The read-data register
       has no reset and loads only on an access. A request seen during a core
       reset is served after it.
     - test=register_reset, test=core_reset
   * - R7
     - A one-cycle core reset reaches the lanes two cycles after the top. The
       top, already out of reset, takes a stale ``ow_last``, marks a buffer
       complete and later streams it as a good page.
     - serious
     - The synchronized core reset is stretched to at least 16 cycles, and the
       top's own copy is delayed to match the lanes'.
     - test=core_reset with a one-cycle reset in mid-traffic
   * - R8
     - With one lane enabled, ``pg_ready`` reaches the distributor several
       cycles late through the pin flops, and the next header overruns the
       loader.
     - serious
     - ``pg_ready`` is a page credit, raised when a whole page fits and dropped
       at the header. The distributor spends each credit once.
     - test=one_lane, pages back to back on one lane at full rate
   * - R9
     - A lane sized to exactly 46% at placement grows to about 47.4% with hold
       buffers, the clock tree and the ECO's 2%, and the L has no room for a
       larger lane.
     - serious
     - The lane outline is set from the measured cell area grown by those
       allowances, and the L is derived from the lane.
     - the project's utilization script on the signed-off lane and after the
       ECO
   * - R10
     - A scan flop on the lane's ``scan_en`` pin shifts its own control value.
     - serious
     - The test ports are not registered at the lane pins, and ``scan_en`` gets
       a buffer tree.
     - the scan shift simulation through every chain at both levels
   * - R11
     - Choosing the queue depth to reach a cell count could add logic only to
       reach a size, or pick a depth that loses throughput.
     - minor
     - Not adopted as stated, because the requirements allow any depth from 2
       to 6 to match the planned size. The chosen depth must also meet the
       throughput goal in the model and on the bench.
     - model throughput runs at each depth, test=workload
   * - R12
     - Four identical blocks with equal origins put all four threads on one bank.
       The chase takes 4,096 cycles and the throughput margin falls to about
       7%.
     - minor
     - The bank skew of R1 separates the threads.
     - test=patterns (zero pages and identical blocks)
   * - R13
     - "Well under 32%" SLVT at the base is not a number, and three rounds of
       5% swaps could add 15 points.
     - minor
     - The base closes with at most 17% SLVT.
     - the project's Vt script at both levels, before and after each round
   * - R14
     - The cell estimate leaves out hold buffers, up to about five for each
       macro input.
     - minor
     - The size table counts them, and the measured figure is reported.
     - synthesis and placement cell reports in ``runs/``
   * - R15
     - ``in_tready`` and ``out_tvalid`` stay live for a few cycles after
       ``rst_core_n`` falls, because the assertion also passes the
       synchronizer.
     - minor
     - The lag is stated as a bound of 5 cycles after the first clock edge
       at which the reset is low, because the synchronizer can take a reset
       that falls just before that edge one edge late.
     - test=core_reset checks the bound

The review also recomputed, and found sound, the successor walk and byte order,
the bucket and index limits, the order FIFO depth and the absence of a reorder
deadlock, the hop and count-loop budgets, the macro sizes and totals, the pin
counts on each edge, the port budgets, the IR split, the notch and the lane
channels.

Second reading
==============

A second reading of the plan found three more cases. The specification now
covers each of them.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - failing case
     - what the specification now says
     - covered by
   * - With all four lanes full (16 order entries) and a long stall on the
       head page's last beat, an output buffer that was freed when its last
       words went into the skid FIFO lets its lane start another chase and
       then take a new page. After about 4,500 cycles the order FIFO would need
       a 17th entry.
     - A buffer is freed, and its order entry popped, only when the page's last
       beat is accepted on ``out_``.
     - test=stall, with a stall of more than 5,000 cycles on a last beat while
       every lane is full
   * - The top's IR-drop analysis has no load figure for the lanes, which
       draw most of the current. The SRAMs of one lane alone draw 16 x 1.0 +
       4 x 1.2 + 2.0 = 22.8 mW, against 16 mW for the top's eight buffers.
     - Each lane copy draws a fixed 90 mW at its supply pins in the top's IR
       analysis: the lane's own sign-off run measured 85.8 mW at 820 MHz,
       which scales to 88.9 mW at 850 MHz. The figure stands in the top's
       sign-off configuration, so that no top run counts a lane at zero.
     - sign-off IR drop of the top: 6.35% with the first grid (run R7), 1.58%
       with the rebuilt one (run R9)
   * - After a core reset in the middle of a page, the block and its stream
       neighbours can disagree on where a page starts.
     - After a core reset the upstream sender starts with a header beat, and
       the downstream receiver discards a page whose last beat was not taken
       before ``out_tvalid`` fell, since that page never gets its
       ``out_tlast``. Integration resets or flushes both neighbours to match.
     - test=core_reset

ECO 1 plan
==========

ECO 1 adds the read-only FIRST_ERROR register to the routed 850 MHz and 1 GHz
tops (*Fluorite-IBWT port and register specification*, section "Register
map"). The review of its plan found the five cases below, all serious. The
last column names the check, or the part of the ECO 1 record, that must show
each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The first plan edited the frozen top RTL and the benches, with the
       change behind a define. Every released revision reads those files,
       and so does the lane's sign-off, because the lane's bench is the top
       bench run with the top RTL. A frozen design must keep its RTL, and an
       ECO must bring its RTL or test change as a patch applied to a copy.
     - serious
     - ``rtl/``, ``tb/`` and the design descriptions of the released
       revisions stay locked and unchanged. The change is a patch in ``eco/``,
       applied to copies under ``build/``, and only the design descriptions of
       the ECO revisions name the copies.
     - the lock check, green in CI and in every whole run, and the release 1.1
       databases rebuilt to the same SHA-256 with the same verdicts (ECO 1
       record)
   * - E2
     - A check or a note that names a git tag of release 1.1 fails on a clean
       clone, which has no tags.
     - serious
     - Releases are named by their commit, and no make target reads a tag.
     - CI on a clean clone, the release section of the README
   * - E3
     - Sizing and Vt swaps of the new cells alone cannot repair hold on the
       new scan links, or on the shift mode's paths from ``clk_reg`` into the
       new ``clk_core`` flops, where the ``clk_reg`` tree arrives about 100 ps
       early. Nor can they keep 32 new reset loads off the core reset tree,
       which held the top's worst path at 1 GHz before its ECO rounds.
     - serious
     - New nets get buffers and delay cells, and a new tap on an existing
       critical net gets an isolating buffer, all within the timing ECO
       limits. No cell of the start database changes.
     - hold at the fast corner in both modes at each ECO top, and setup of
       the reset paths at 1 GHz before and after (ECO 1 record)
   * - E4
     - Eight configurations now include five top sign-offs of about 20 GB
       each. Two of them at once, next to the lane runs, the ECO stages and
       CI, can wake the out-of-memory killer. Moving the superseded
       configurations out of ``make signoff`` instead leaves them unrun.
     - serious
     - All eight stay in ``make signoff``. The top sign-offs run one at a time
       under one lock while other work overlaps them, and the run time is
       measured and reported.
     - the whole run on a clean clone and its time (ECO 1 record)
   * - E5
     - Thirty-two new flops on the one clock-tree leaf of their neighbours
       more than double its load, since a cluster of the tree holds at most 24
       flops. The leaf can then break the clock slew limit and move the
       neighbours' arrival. A new clock gate driving all 32 breaks slew as
       well, and the frozen check counts it as a new clock-tree cell.
     - serious
     - The new flops are spread a few to a leaf over the existing leaves near
       the register block, and slew and arrivals are recorded before and
       after. A new gate would need a buffer stage and exception entries.
     - the clock table of the ECO 1 record, the sign-off's clock slew and
       frozen checks

Spare cells and ECO 2 plan
==========================

The spare-cell revision of the 850 MHz line and the metal-only ECO 2 on its top
(STOP_ON_ERROR in CTRL bit 1) were reviewed once before work began. The five
serious findings and their fixes are below. The last column names what must
show each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - ENGINE_EN falls two cycles after the flagged page's last beat, and
       ``in_tready`` is registered, so with pages back to back the
       distributor takes the next header before the register block's stop
       reaches it. Gating the start with the stop bit as a level would also
       keep the input blocked after software writes ENGINE_EN = 1 again.
     - serious
     - The distributor blocks the start for two cycles only: in the flagged
       page's last cycle, from its state and header error flag, and in the
       push cycle, from the bit's value in the cycle before. ENGINE_EN is
       low from the next cycle. The register block arms the stop from that
       same value, so both sides always decide alike. A first version kept a
       window flop set from the flags' next values, which put the input port
       on the path to ``in_tready``, 410 ps short at 850 MHz in a trial of
       the layout change.
     - bench rows for a flagged page of each kind followed back to back by
       another, for re-enable, and for good pages with the bit set; the hand
       mutants of both stop cycles; in the layout, STOP_ON_ERROR to
       ``in_tready`` at +205 ps
   * - M2
     - The ECO 1 tap that the stop would use is the ERROR_PAGES gate enable,
       which is also high during a core reset. Unqualified, a reset would
       clear ENGINE_EN, whose reset value is 1.
     - serious
     - The stop term is qualified with NOT core reset, and STOP_ON_ERROR
       takes 0 in a reset.
     - bench row for a core reset with the bit set in mid-traffic, with an
       access in the first cycle after it; in the layout, the clear's NAND2
       takes ECO 1's NOT-reset tap
   * - M3
     - A spare flop on a ``clk_reg`` leaf, a gated leaf or the early leaf that
       feeds the counters' clock gates starts new hold paths or cannot carry
       a ``clk_core`` register at all, and many spare flops on one leaf break
       its slew.
     - serious
     - Spare flops hang only on ungated ``clk_core`` leaves whose every sink
       is a flop, at most two new sinks a leaf. ``eco/spare.tcl`` stops on any
       other leaf, and was seen to stop on a leaf that feeds a buffer and on a
       gated leaf.
     - the clock tables of the spare revision (``spare.clock_*.txt``), the
       sign-off's clocks and frozen checks; ECO 2's three flops stay on their
       leaves, and its frozen check keeps the clock tree
   * - M4
     - The new bit read through the frozen read mux would need a new select
       for word 0. ORed into ``core_rdata[1]`` without the word decode, it
       would show in bit 1 of every register.
     - serious
     - The read enters ``core_rdata[1]`` through an AND with the access to
       word 0.
     - bench reads of every register with the bit set; the hand mutant of
       the read without the word-0 AND
   * - M5
     - Spare flops left with open SI and SE float in shift mode, and a spare
       flop put on a chain rewires a start flop, which the frozen check of the
       spare revision would count.
     - serious
     - Spare flops have D, SI and SE tied low and are on no chain. Only a spare
       flop that ECO 2 uses is stitched into the chain beside it, and the scan
       shift check follows the new order and polarity.
     - scan shift of the spare revision (chains unchanged) and of the ECO 2
       top (chain 0 two flops longer, chain 5 one longer and now inverting)

Rectangular derivative plan
===========================

The plan for the rectangular derivative (the 850 MHz ECO 2 function built
anew in a rectangular site of at most 200,000 um2, with the spare lane as a
hard macro) was reviewed once before work began, against the requirements,
the plan and the project as released in 1.3. The outline's budgets held
(505.9 x 395.3 um, 199,982 um2, aspect 1.28; channels 10.04 um; 131, 132 and
97 pins on the west, east and south edges; a lane load of 90 mW against the
spare lane's 88.07 mW). The four serious findings and their fixes are below.
No requirement was eased. The last column names what shows each fix, and the
run record "Rectangular derivative" gives the results.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Spare flops put in at placement with SI and SE tied stop the top's
       chain stitch ("stitched already" on a connected SI); put in after
       stitching, the floorplan check fails with "the chains hold N of N+k
       scan flops".
     - serious
     - In a new build the spare flops are stitched into the chains (SE on
       ``scan_en``, SI on the chain) with only D tied low, and clocked from
       the ungated ``clk_core`` net. The rectangle's scan stage
       (``flow/rect/scan.tcl``) adds the islands before global placement
       with SI open, and the L's stitch takes them in by location. A chain
       segment may not end on a spare flop, because two such ends are lane
       scan pins that hold the same value in the functional mode (the flow's
       constraint check stopped on that in the first placement). A later
       metal change rewires D and the outputs only.
     - the floorplan check's chain items (2,000 of 2,000 scan flops on the
       chains, 24 of 24 spare flops with SI on a chain) and the scan shift of
       the derivative (2,000 of 2,000 top flops, every chain shifted)
   * - D2
     - Making the L's floorplan, buffer, pin and check scripts take the
       outline as a setting rewrites the frozen scripts of seven released
       tops (the L's buffer row needs 214 um and gives a negative pair space
       of -18.2 um in a 123 um strip), and the shared setup file is hashed
       into every top stage's stamp.
     - serious
     - The L's settings and stage scripts stay byte for byte. The rectangle
       has its own floorplan, buffer, pin and spare scripts and settings
       (``flow/rect/``), its own build folder (``build/top850_rect``) and
       stamps (``flow/rect.mk``), and reuses the top's grid, placement, tree,
       route, view and extraction scripts unchanged. Two L files changed,
       each without a change for the L: the macro placement procedure moved
       out of ``flow/top/floorplan.tcl`` into ``flow/top/macro_track.tcl``,
       which both floorplans source, and the L's chain stitch
       (``flow/top/chains.tcl``) also refuses a spare flop as a segment end,
       which the L never has at stitching. The floorplan check has a
       rectangle branch.
     - the L's floorplan database rebuilt after the move to the same SHA-256
       (1_floorplan.def and .odb); SHA-256 of every release 1.3 database on
       the release commit; the rectangle branch seen failing on
       ``out_tvalid`` moved to the south edge (``make
       check-floorplan-rect-bad``)
   * - D3
     - Every top configuration reads the L's feed-point list for the IR
       analysis: 348 of its 2,754 points lie east of x = 505.9 um, off the
       rectangle, and none lies over the strip north of y 217 um.
       Regenerating the shared file breaks the L's power-source check and
       sign-offs.
     - serious
     - The rectangle's grid step writes its own feed points from its own
       bump lattice (1,350 on each supply), ``make power-sources-rect``
       copies them to ``signoff/ibwt_top-850-rect.power.toml`` and ``make
       check-power-sources-rect`` compares them; the L's file stays.
     - the derivative's IR check and its power-source compare (seen failing
       on one moved point); the L's sign-offs unchanged
   * - D4
     - "No lane is rebuilt" fails on a clean checkout, where no built lane
       exists: the floorplan stops on a missing lane view and the levels
       check cannot read the lane's report, so the verdict is FAIL, not
       OPEN. A derivative part beside another part's top sign-off needs about
       47 GB of a 47 GB machine.
     - serious
     - The part (``make signoff-rect``) builds the lane through the 850 MHz
       round and the spare stage, checks its final DEF, netlist and GDS
       against release 1.3's SHA-256 (``make check-rect-lane``, seen failing
       on a changed sum), runs the spare lane's sign-off before the
       derivative's, and runs in turn with the other parts.
     - the part's run on a clean clone; its time and peak memory
