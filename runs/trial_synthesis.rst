Trial synthesis and the scatter queue depth (R1)
================================================

The first synthesis of the full lane RTL counted 27,143 cells and 5,866
registers. After the last RTL changes of the trial netlist the lane synthesizes
to 26,476 cells (26,468 without buffers) and 5,752 registers, and the top, with
the lanes as black boxes, to 7,333 cells and 1,941 registers. Both runs use the
SS libraries of the LVT and RVT cells and keep every register.

The specification sets ``SCATTER_QUEUE_DEPTH`` after this count, within 2 to 6,
to bring the lane nearest the planned 26,000 cells at a depth where throughput
still meets the goal. We synthesized the lane at every depth with the same
script and constraints (commit 14e2eff, output in ``build/depth_study``):

=====  ======  ====================  ==================================
depth  cells   cells without bufs    modelled engine rate, text pages
=====  ======  ====================  ==================================
2      20,592  20,584                3,418 bytes per 1,000 cycles
3      23,435  23,427                3,455
4      26,476  26,468                3,459
5      28,654  28,646                3,459
6      30,721  30,713                3,459
=====  ======  ====================  ==================================

The rates are the reference model's 16-page estimate (``model/ibwt_model.py
estimate``), from the first input beat to the last output beat. Every depth
meets the goal of 2,900 on text and random pages, so the choice rests on the
count: depth 4 is nearest 26,000 (476 over) and stays the default. Depth 3 would
be 2,565 under.

The top came out at 7,333 cells against the plan's 14,000. The plan counted
about 2,000 flops there and the RTL has 1,941, so the difference is logic that
the plan overestimated (mainly the streamer and register port), not missing
function. With scan, buffering and taps the placed top holds 11,159 cells.

Note that the collision page of the model gives 2,860 to 2,911 bytes per 1,000
cycles over a 16-page run at every depth, near the goal. It is a page built so
that every scatter push of the four blocks lands on one bank, and it is not the
workload that the goal is measured on.
