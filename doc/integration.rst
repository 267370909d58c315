===============================
Fluorite-IBWT integration notes
===============================

Fluorite-IBWT is delivered as one hard block, ``ibwt_top``, with an L-shaped
outline of about 667 x 363 um. The notch at the northeast corner, about 267 x
163 um, is left for the host DMA block. The exact outline follows from the
measured lane and comes with the LEF. Inside are the top logic, eight output buffers and
four copies of the hardened lane ``ibwt_lane``. The ports and registers are
specified in *Fluorite-IBWT port and register specification*, and the design,
floorplan and budgets in *Fluorite-IBWT design specification*. These notes
cover what the chip around the block has to provide. Measured figures and the
sign-off state of each level are recorded in ``runs/``.


Pins
====

The input stream enters on the west edge, facing the upstream decoder. The
output stream leaves on the edge of the lower leg that faces the notch. The
register port, both clocks, both resets and the test ports are on the south
edge. Pin positions come with the LEF.


Clocks
======

``clk_core`` clocks both streams and must be the clock of the stream neighbours
at the block boundary, the same divided PLL output or its phase. It runs at
820 MHz for the base revision and at 850 MHz for the ECO revision, which shares
the upstream decoder's divided PLL output. ``clk_reg`` runs at 100 MHz from the
host side and is asynchronous to ``clk_core``. The block synchronizes between
the two itself.

The stream and register ports leave a fixed share of the period to the logic
and wire outside the block (*Fluorite-IBWT design specification*, section
"Timing budgets"). For the streams that share assumes the neighbours sit next
to the pins. The clock trees inside the block are built, and their latency is
part of the Liberty models.

In scan shift both clocks run at 100 MHz. Drive them from the same test clock,
in phase, and the lockup latch at the domain boundary of chain 0 absorbs the
skew between the two trees.


Resets and the stream neighbours
================================

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and either can
be applied alone at any time. Each is synchronized inside the block, so no
sequencing between them is needed. The shortest reset that is sure to act, and
the bounds on what the ports do around a reset, are in *Fluorite-IBWT port and
register specification*, section "Resets".

A core reset drops all pages in the block, so its neighbours must drop theirs
too:

* The upstream sender must start again with a header beat. The block takes
  the first beat after the reset as a header, whatever the sender meant by it.
* The downstream receiver must discard the page it was receiving. That page
  never gets its ``out_tlast``, and the next beat after the reset is the first
  beat of a new page.

The simplest way is to reset both neighbours from the same source as
``rst_core_n``. If they stay up, the accelerator's control must flush the
sender's partial page and the receiver's partial page around the reset.

A core reset also returns CTRL to its reset value, with the engine and all
lanes enabled. Software that runs with other enables must write CTRL again. A
register port reset disturbs no page.


Register port
=============

The register port is a four-phase request and acknowledge handshake on
``clk_reg``. A bridge from the host's bus must hold ``reg_addr``, ``reg_we`` and
``reg_wdata`` while ``reg_req`` is high and must wait for ``reg_ack`` to fall
before the next request. An access takes a handful of ``clk_reg`` cycles, and an
access made during a core reset is acknowledged after the reset ends.

Two sequences are common. To stop the engine cleanly, clear ``ENGINE_EN`` in
CTRL, wait until STATUS reads 0, and only then reset or reconfigure the
neighbours. To clear errors, read ERROR and write the same value back, so a
new error in between stays visible.


Test
====

The block has eight scan chains, with ``scan_in[k]`` and ``scan_out[k]`` as the
ends of chain ``k``. Chain ``k`` runs through the top's own segment ``k`` and then
chain ``k`` of ``u_lane0``, ``u_lane1``, ``u_lane2`` and ``u_lane3`` in that order.
The ``clk_reg`` flops sit at the head of chain 0, followed by a lockup latch.
From the estimated flop counts (about 2,000 in the top and 4,500 in each lane) a
chain holds about 2,500 flops, so one load takes about 25 us at 100 MHz. The
exact lengths come with the netlist.

``test_mode`` is held high for the whole test. It opens all clock gates.
``scan_en`` is high while shifting. Both must be low in functional operation.
The SRAM macros are not in the chains, and their enables are held off while
``scan_en`` is high. The block has no memory self-test. Both resets are applied
after a test, before functional use.


Power
=====

The block takes its supply on the M8 and M9 straps of its grid, which cover
the whole L and are fed from the bump array above the block. The block's static
drop limit applies per rail from those straps down, and the block splits it
between the top grid and each lane (*Fluorite-IBWT design specification*,
section "Power grid and IR drop"). The drop above the straps belongs to the
chip grid.

The lanes draw most of the current, since each lane's macros alone draw more
than the top's eight buffers. Those macro figures rest on typical-only SRAM
views and are estimates. In the top's IR analysis each lane copy draws a fixed
90 mW (macros, cells and clock) at its supply pins, which covers the lane's
sign-off power of 85.8 mW at 820 MHz scaled to 850 MHz. The block's total power for the chip's
budget is the sum of the four lane figures and the top's, as recorded in
``runs/`` for each revision.


Hand-off views
==============

The project's Makefile builds all views of the 820 MHz base from a clean
checkout: ``make gds-top views-top spef-top`` for the block, with the lane's
views from ``make views-lane spef-lane``. The 850 MHz revision is not built
yet.

==========  ==================================================================
view        content
==========  ==================================================================
GDS         the block with the lanes merged in
LEF         outline, signal pins, supply pins on M9, and the routing layers
            it uses blocked
Liberty     timing model of ``ibwt_top`` at each sign-off corner (the slow
            corner for setup, the fast corner for hold)
netlist     routed, scan-stitched Verilog of the top and the lane
SPEF        parasitics of the top and the lane at each corner
SDC         constraints of the functional and the scan shift mode
==========  ==================================================================

The lane netlist and parasitics come with the block, so flat timing can
be run through the hierarchy.


ECO to 850 MHz
==============

The 850 MHz revision is the signed-off 820 MHz database changed by at most
three ECO rounds. A round only resizes cells, swaps their Vt or adds buffers,
within the limits in *Fluorite-IBWT design specification*, section "ECO to
850 MHz", and each round is proved equivalent to the frozen RTL. The outline,
pins, macro placement, power grid and clock tree do not change, so the LEF and
the chip floorplan stay as they are. The integrator replaces the netlist, GDS,
SPEF, Liberty and SDC with the 850 MHz set when the chip moves its clock plan.
The cells changed in each round and the paths it fixed are recorded in
``runs/``.
