Trial placement of both levels (R2, R3)
=======================================

Both levels were taken from a clean checkout of commit 14e2eff through
synthesis, floorplan, power grid, scan-flop swap and placement with
``make place-lane place-top`` in 72 seconds on four threads. Timing is at the
slow corner with ideal clocks, 5% OCV, 10% on the typical-only memory views and
the port budgets of the specification.

=====================  ========  ========
figure                 lane      top
=====================  ========  ========
placed cells           29,344    11,159
buffers                1,934     3,846
flops (all scan)       5,752     1,941
SLVT cells             0         0
cell area (um2)        4,331     1,536
utilization            43.5%     n/a
setup WNS (ps)         +111.3    +81.1
setup TNS (ps)         0         0
=====================  ========  ========

The lane's worst paths run inside the count pipelines, from the bucket request
of one block to the one-hot bank of the next (``c_offer`` to ``c_bank``). The
chaser's hop has 129 ps of slack into the bank address and 621 ps from the bank
read into the return register, so the dependent loop that the specification
calls critical is not the limit at placement.

The lane outline is 181.0 x 164.4 um (aspect 1.10), sized from the measured cell
area grown by the allowances for hold buffers on the macro inputs, scan, the
clock tree and the ECO's 2%, so that the final utilization is 46%. It is larger
than the plan's first estimate of 190 x 148 um because the cells came out at
5,032 um2 with allowances against 4,700, and the pin channels between the bank
pairs are 12 um. The top's L is derived from it (636.9 x 400.1 um with a
254.8 x 180.1 um notch, 40% by 45%).

Nothing here has a clock tree or routing. The figures are estimates that rest
on the typical-only memory views.
