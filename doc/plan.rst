==================================
Fluorite-IBWT design specification
==================================

Fluorite-IBWT undoes the Burrows-Wheeler transform for a storage decompression
accelerator. Upstream entropy and move-to-front decoding deliver each 4 KiB
page as the last column of four independent 1 KiB blocks, with the four origin
pointers in a header beat. The top level (``ibwt_top``) hands whole pages, in
arrival order, to four identical lanes (``ibwt_lane``, instances ``u_lane0`` to
``u_lane3``). A lane counts the symbols of each block, turns the counts into
bucket starts, scatters the entries into sixteen successor banks and then walks
the four blocks, one output byte per hop. The top puts the decoded pages back
into arrival order and streams them out.

The block is built in ASAP7 with 92 SRAM macros and about 118,000 cells. It
signs off at 820 MHz, and a timing ECO on the routed databases raises it to
850 MHz. What a testbench sees at the ports and registers is specified in
*Fluorite-IBWT port and register specification*. The lane is hardened once and
placed four times.


Function
========

Inverse transform
-----------------

For one block, the last column ``L`` holds 1,024 bytes and the origin is the row
of the sorted rotation matrix that holds the original block. We rebuild the
block in four steps:

1. Count the occurrences ``n[c]`` of every byte value ``c`` in ``L``.
2. Form the bucket starts ``C[c]``, the sum of ``n`` over all values below ``c``.
3. Scatter. For ``i`` from 0 to 1,023 in order, take ``c = L[i]`` and
   ``j = C[c]``, increment ``C[c]``, and write ``F[j] = c`` and ``T[j] = i``.
4. Walk. Starting at ``p = origin``, repeat 1,024 times: emit ``F[p]``, then
   set ``p = T[p]``.

``F`` is the sorted column, and ``T[j]`` is the row whose rotation starts one
byte later in the text than row ``j``. The scatter visits ``L`` in order, so
equal bytes keep their order, which the walk depends on. ``T`` is a permutation
for any ``L``, so the walk emits exactly 1,024 bytes even for a damaged page. The
output of a damaged page is wrong but has the normal length and format.

The same steps on a six-byte block show the mechanics. The text ``banana``
sorts to rotations whose last column is ``nnbaaa``, and the original text is
row 3. The counts give ``C[a] = 0``, ``C[b] = 3`` and ``C[n] = 4``, and the scatter
fills the table below. The walk from row 3 visits rows 3, 2, 5, 1, 4, 0 and
emits ``banana``.

=====  ===  ===  ===  ===  ===  ===
j       0    1    2    3    4    5
=====  ===  ===  ===  ===  ===  ===
F[j]    a    a    a    b    n    n
T[j]    3    4    5    2    0    1
=====  ===  ===  ===  ===  ===  ===

Page indices
------------

Inside a lane the four blocks of a page share one ``F`` and ``T`` array of 4,096
entries. Each index is a 12-bit page index, ``1024*b`` plus the position in
block ``b``. The bucket starts of block ``b`` begin at ``1024*b``, and the walk of
block ``b`` starts at ``1024*b + origin[b]``. A count can reach 1,024 and a bucket
start can reach 4,095.


Data format
===========

Pages on both streams are in page byte order. An input page is a header beat
with the four origins followed by 256 data beats, block ``b`` in the ``b``-th
quarter of them, and an output page is the 256 decoded data beats. The bit
positions, the framing rules and a worked example are in *Fluorite-IBWT port
and register specification*, section "Streams". The formats below are internal
to the block.

Successor entries
-----------------

A successor entry is 32 bits wide:

=======  ======================================
bits     content
=======  ======================================
7:0      ``F[j]``, the sorted-column byte
19:8     ``T[j]``, the successor page index
31:20    written as zero, never read
=======  ======================================

Entry ``j`` lives in bank ``(j[3:0] + 4*j[11:10]) mod 16`` at address ``j[11:4]``.
For example, ``j = 0x41F`` (block 1, position 31) goes to bank 3 at address
``0x41``. The term ``4*j[11:10]`` skews the four blocks against each other. A page
of zeros shows why we need it. Every block then has ``T[j] = j``, so each walk
stays on its origin's entry, and the scatter handles position ``t`` of all four
blocks in the same cycle. Without the skew, four threads with equal origins
would read one bank in each hop, and the scatter would push four entries to
bank ``t mod 16`` in each cycle. With it the four blocks sit four banks apart.

Count-table words
-----------------

Each block has a 128x64 count table. Word ``a`` holds symbol ``2a`` in bits
31:0 and symbol ``2a+1`` in bits 63:32. The field first holds the symbol's count
and, after the prefix step, its bucket start. Updates write a single field
through the write mask and leave the other field alone.

Output words
------------

The lane hands each finished group of 16 output bytes of a block to the top as
one word, with a word address that puts it where it belongs in the page
(*Fluorite-IBWT port and register specification*, section "Output words"). An
output buffer thus holds the decoded page in page byte order, and the streamer
reads it out at addresses 0 to 255.


Lane units
==========

A lane has six units. The macro wrappers sit directly in ``ibwt_lane``, next to
the units, so the floorplan finds them by flat name (``u_bank_7/u_macro``).

Loader (``u_loader``)
---------------------

The loader takes the 257 beats of a page on ``pg_``, keeps the four origins,
and writes the 256 data beats into the page buffer at one beat a cycle. During
the load it also writes zero to all 128 words of each count table, whose write
ports are idle at that time. It raises the page credit ``pg_ready`` when it can
take a whole page at full rate, which is when the page buffer and count tables
are free, and drops the credit when a header arrives. The credit rule is in
*Fluorite-IBWT port and register specification*, section "Lane ports".

Counters (``u_counter``)
------------------------

Four count pipelines, one for each block, each tally one symbol a cycle into
their block's count table. A pipeline reads one page-buffer word every 16
cycles, so the four need four reads in each 16 cycles of the single-port page
buffer.

The update reads the count word, adds one to the symbol's field and writes that
field back. A register-file read and write of the same word in one cycle return
the old word, and the read of a later symbol can come before an earlier write
has landed. A symbol that equals the symbol of an update still in flight
therefore takes that update's result instead of the table's data. The compare
is on the whole symbol, not on the word address, because the masked write
leaves the neighbouring field as it was in the table.

Prefix (``u_prefix``)
---------------------

The prefix unit rewrites each field of a table as the symbol's bucket start,
``1024*b`` plus the running sum of the counts below it. It handles one word, so
two symbols, a cycle for each block and finishes in 128 cycles plus its pipeline.

Scatter (``u_scatter``)
-----------------------

The scatter rereads the page at one symbol per block a cycle, in position order
within each block. For each symbol ``c`` at position ``i`` it takes
``j = bucket[c]``, increments the bucket with the same bypassed read-modify-write
as the counters, and pushes the entry ``(F = c, T = i)`` toward bank ``bank(j)``.

Each bank has a queue of ``SCATTER_QUEUE_DEPTH`` entries in front of it and
writes one entry a cycle to the bank. In a cycle a queue takes the pushes aimed
at it one at a time, in a block order that rotates every cycle, until it has no
free entry left. Only the blocks it refuses stall, and each retries the same
entry in the next cycle. A queue of depth 2 thus still drains four colliding
pushes in a few cycles, which an all-or-nothing queue would refuse forever.

When the scatter of a page ends, its four origins move into the chaser's own
start registers. The next page's header can then arrive without disturbing a
page that waits for its chase.

Chaser and packer (``u_chaser``, ``u_packer``)
----------------------------------------------

The chaser runs four threads, one for each block, and serves them round robin.
Two access slots each cycle take ready threads whose banks differ. A thread
whose bank is already taken waits one cycle. One hop takes three cycles from a
thread's bank request to its next request:

=====  ===================================================================
cycle  work
=====  ===================================================================
1      the slot is arbitrated and the address is steered to one of 16 banks
2      the bank is read and the entry returns through a 16:1 mux into the
       slot's return register
3      the thread register takes ``T`` and the packer takes ``F``
=====  ===================================================================

Four threads that each request every third cycle need 1.33 slots a cycle, so
two slots leave room for conflicts. The packer gathers each thread's bytes
into a 16-byte word and sends finished words to the top on ``ow_``, at most one
a cycle, as described in section "Output words". A thread finishes a
word only every 48 cycles or so, so one held word per thread is enough.

Phase schedule
--------------

A page goes through load, count, prefix, scatter and chase in that order. The
page buffer and the count tables are free once the scatter of a page ends, and
the banks are free once its chase ends. The next page can therefore load,
count and run its prefix during the chase of the previous one, while its
scatter waits for that chase to finish. The chase of a page starts only when
every bank queue is empty, the last bank write has landed and the top shows
``ow_free``.

The table follows pages N and N+1 through one lane from its first header after
reset, with a steady supply of input and no output stall. Cycle numbers are
plan figures. The scatter takes about 1,060 cycles at depth 4 because of queue
stalls, and the chase about 3,200 because of slot conflicts. The bench and the
model measure the real figures.

==========  =======  ==============  ============  ========================
phase       page     start (cycle)   end (cycle)   note
==========  =======  ==============  ============  ========================
load        N        0               257           header and 256 beats
count       N        257             about 1,290   1,024 symbols, pipeline
prefix      N        about 1,290     about 1,425   128 words
scatter     N        about 1,425     about 2,485   credit rises at the end
chase       N        about 2,485     about 5,685   3,072 cycles ideal
load        N+1      about 2,490     about 2,750   after the credit
count       N+1      about 2,750     about 3,780
prefix      N+1      about 3,780     about 3,910   then waits for chase N
scatter     N+1      about 5,685     about 6,745
chase       N+1      about 6,745     about 9,945
==========  =======  ==============  ============  ========================

A page takes about 5,700 cycles from header to last output word (5,505 with no
stalls), and a lane starts a new page about every 4,260 cycles. Four lanes then
sustain 4 x 4,096 / 4,260 = 3.8 bytes a cycle. The sustained workload on the
bench must reach at least 2,900 bytes per thousand cycles. The margin covers
bubbles at page boundaries and lanes that finish unevenly.

``lane_en`` low stops the lane from raising new credits. Pages it has accepted
run to the end.


Top units
=========

Distributor (``u_dist``)
------------------------

The distributor checks the framing of the input stream. At each header it picks
the next lane, in the rotation ``u_lane0`` to ``u_lane3`` after the lane it used
last, that is enabled and holds an unused credit, and forwards the page's 257
beats on that lane's ``pg_`` port. It keeps one ``credit_used`` flag per lane,
set when it sends a header to the lane and cleared when it sees the lane's
``pg_ready`` low, because the flops at both ends of the crossing delay the credit
by several cycles.

A short page is padded with zero beats and a long page is cut at beat 257, with
the rest of it dropped up to its ``in_tlast``. Both, and a header error, mark the
page. The enables are read only when a header is taken, so they act at page
boundaries.

Order FIFO (``u_order``)
------------------------

The order FIFO holds 16 entries of ``{lane[1:0], error}``. An entry is pushed in
the cycle the page's last beat is forwarded to the lane, when all framing
errors of the page are known, and popped when the page's last beat is accepted on
``out_``. The distributor forwards one page at a time, so the FIFO keeps arrival
order.

Sixteen entries are enough because a lane holds at most four pages: one in the
page buffer, one in the banks and one in each of its two output buffers. The
credit keeps a fifth page out, because the loader is free only after its page
has been scattered, the scatter needs the banks, and the page in the banks
waits for an empty output buffer. This holds only because an output buffer is
freed in the same cycle as its order entry. If a buffer were freed when its
last words went into the skid FIFO, a long stall on the head page's last beat
would let its lane start another chase and take a new page while the head page
still holds its entry, which makes 17 entries.

Output reorder (``u_reorder``)
------------------------------

Each lane owns two 256x128 output buffers, ``u_out_buf_{2L}`` and
``u_out_buf_{2L+1}`` for lane ``L``. A per-lane pointer names the buffer the lane
writes next. A word on ``ow_`` is written to that buffer at ``ow_addr``. On
``ow_last`` the buffer is marked complete and the pointer moves to the other
buffer. ``ow_free`` is high while the buffer under the pointer is empty.

The streamer serves the page at the head of the order FIFO. Once that page's
buffer is complete, it reads the 256 words in address order and passes them
through a skid FIFO to ``out_``, with ``out_tuser`` taken from the entry's error
bit. The skid FIFO holds the words in flight in the read pipeline plus one
(four entries for a two-cycle read path), so the streamer runs at one beat a
cycle and stops on ``out_tready`` without losing a word. When the last beat is
accepted, the buffer is marked empty and the order entry is popped in the same
cycle.

A lane writes one buffer while the streamer reads another, so the two never
meet on one macro. The streamer reads only a complete buffer, and the lane
writes only an empty one.

The head page is the oldest page in the block, and a lane finishes its pages in
order. Until the head page is complete, its lane cannot have finished a newer
page, so that lane always has a buffer for it and the reorder cannot deadlock.

Register port (``u_regs``, ``u_reg_if``)
----------------------------------------

The registers (enables, error status, page counters) live in the ``clk_core``
domain in ``u_regs``. The ``clk_reg`` side, ``u_reg_if``, holds only the handshake
flops, the synchronizers and the read-data capture. A request passes three
flops in ``clk_reg``, each held low by the register port reset, and only the
last one's output is synchronized into ``clk_core``. The reset arrives through
its own two-flop synchronizer, so it first clears these flops two edges after
the first ``clk_reg`` edge at which ``rst_reg_n`` is low. A request first seen at
that edge has then reached only the second flop, and never reaches the core.
Address, direction and write data are captured from the pins with the first
request flop and held while it is set. In the core, the
acknowledge flop is cleared by the core reset only once the synchronized
request is low. The read-data holding register has no
reset and loads only when an access is performed, so an acknowledged read stays
stable through a core reset. The handshake and its reset rules are in
*Fluorite-IBWT port and register specification*, section "Register port".

Reset control (``u_reset``)
---------------------------

``u_reset`` synchronizes both resets, stretches the core reset and delays the
top's own copy to match the lanes' copy, as described under "Clocks and resets".


Memories
========

=========================  ==========================  =====  ==============  ===========
use                        macro                       count  size (um)       area (um2)
=========================  ==========================  =====  ==============  ===========
lane page buffer           fakeram_256x128 (1RW)       1      16.72 x 84.00   1,404.5
count tables               fakeregfile_128x64 (1R1W)   4      8.36 x 33.60    280.9
successor banks            fakeram7_256x32 (1RW)       16     8.36 x 42.00    351.1
top output buffers         fakeram_256x128 (1RW)       8      16.72 x 84.00   1,404.5
=========================  ==========================  =====  ==============  ===========

A lane holds 21 macros with 8,146 um2, the top 8 with 11,236 um2, and the block
92 in all. Every signal pin of a macro sits on M4 along one long edge of the
macro.

Each macro is named only inside its wrapper in ``rtl/common``:

=========================  ========================  ===================================
wrapper                    macro                     instances
=========================  ========================  ===================================
``ibwt_ram_256x128``       fakeram_256x128           ``u_page_buf``, ``u_out_buf_0`` to
                                                     ``u_out_buf_7``
``ibwt_regfile_128x64``    fakeregfile_128x64        ``u_count_table_0`` to ``_3``
``ibwt_ram_256x32``        fakeram7_256x32           ``u_bank_0`` to ``u_bank_15``
=========================  ========================  ===================================

The macro inside each wrapper is ``u_macro``. Each wrapper ANDs its memory
enables with ``~scan_en``. Read data is registered in the macro and valid in the
cycle after the read. The kit's simulation model gives X after a cycle with
``ce_in`` low, so logic must not use read data from a cycle without a read. The
register file's shipped model has the wrong ports, so the project supplies a
model, written from the LEF and Liberty views, in ``tb/models``.

The kit gives one Liberty view for all corners, with a read access of 218 ps and
a setup of 50 ps. We derate those views by 10% because they are typical only.
Each figure below that rests on them (macro timing, macro power) is an
estimate.


Clocks and resets
=================

``clk_core`` runs the streams, both levels' logic and all macros at 820 MHz
(1,219.5 ps), and at 850 MHz (1,176 ps) after the ECO. The constraints read the
core period from ``CLK_CORE_PERIOD``, a Tcl or environment variable that
defaults to 1,219.5 ps, so the same SDC files serve both revisions. ``clk_reg``
runs the register port at 100 MHz and is asynchronous to ``clk_core``. In scan
shift both run at 100 MHz.

The only crossings are in the register port. The request flop goes to
``clk_core`` and the core's acknowledge flop to ``clk_reg`` through
``ibwt_sync`` (two flops). Address, direction and write data come from the pins,
held by the host while the request is high, and the core's read data is held
while the acknowledge is high. Each bus is stable for at least two cycles of the
receiving clock before it is used. The constraints bound these bus paths with a
maximum delay of one ``clk_core`` period instead of cutting them, so a routing
detour cannot push them past the handshake.

Both resets are asynchronous and active low at the pins. Each is synchronized
by two flops in its own domain and is synchronous everywhere after that,
because the kit has no scan flop with an asynchronous reset. The synchronized
core reset is stretched to at least 16 cycles and reaches the lanes through one
more register stage. The top's own copy is delayed by the same stage, so the
top never runs while a lane is still in reset or not yet in it. A reset pulse
is either seen in full or not at all. The cycle bounds seen at the ports are in
*Fluorite-IBWT port and register specification*, section "Resets".


Scan and clock gating
=====================

Clock gates use ``ibwt_clock_gate`` (the kit's ICGx1 cell) only. They gate each
lane unit while its phase is idle, and at the top they gate the output buffers
and the counters. Every gate's enable ORs in its domain's reset, so gated flops
still see the synchronous reset. The gate's test enable is ``test_mode``, which
keeps all gates open during scan.

The RTL holds only rising-edge flops with synchronous or no reset. Synthesis
swaps them for scan flops, and the flow stitches eight chains at each level.
Top chain ``k`` runs from ``scan_in[k]`` through the top's own segment ``k``, then
through chain ``k`` of ``u_lane2``, ``u_lane0``, ``u_lane1`` and ``u_lane3`` in that
order, to ``scan_out[k]``. The west pair comes first, so every chain ends in
``u_lane3``, next to the scan pins on the south edge. The ``clk_reg`` flops head
top chain 0 and are followed by a lockup latch, transparent while ``clk_reg``
is low, before the first ``clk_core`` flop. ``scan_out`` is tied to zero in RTL, and the chains exist only
in the netlist.

The test ports are not registered at the lane pins. A scan flop on ``scan_en``
would shift its own control value, so ``scan_en`` gets a buffer tree at each
level instead. Memory enables are held off while ``scan_en`` is high.


Timing budgets
==============

Setup is budgeted at the slow corner, SS, 0.63 V and 100 C with 5% OCV, and hold
is checked at the fast corner as well. Setup uncertainty is 3% of the period,
36.6 ps at 820 MHz, and hold uncertainty 10 ps. At 850 MHz the setup
uncertainty stays at 36.6 ps, the limit locked for the base, which is 3.1% of
1,176 ps where 3% would give 35.3 ps. ``constraints/clk_core_850.sdc`` sets it
and is read after each level's functional constraints. We take 60 ps for a
flop's clock to output and 25 ps for a flop's setup. The macros' read access is
derated to 240 ps and their setup to 55 ps, and the 5% OCV then applies to the
whole data path, so a read costs 252 ps. Clock skew between the macros and the
flops is not counted and comes out of the slack.

=====================================  ================  ================
path and its parts (ps)                820 MHz           850 MHz
=====================================  ================  ================
period less uncertainty                1,183             1,139
hop cycle 1: 60 flop, 300 decode,      538               538
arbitration and steering, 100 wire
(x 1.05), 55 macro setup
slack                                  645               601
hop cycle 2: 252 read, 100 wire,       508               508
120 mux (x 1.05), 25 flop setup
slack                                  675               631
count update: 252 read, 100 bypass,    570               570
150 increment (x 1.05), 55 setup
slack                                  613               569
=====================================  ================  ================

The count update is a single-cycle loop from the table's clock through the
bypass mux and the incrementer back to the write-data pins. The hop's third
cycle holds only a flop-to-flop update and has more room than the first two.
Every loop keeps at least 569 ps of slack on paper at 850 MHz. The 100 ps of
wire assumes that each bank's pin edge lies within about 150 um (Manhattan) of
the chaser, which the floorplan keeps, and the slack covers a longer route
several times over.

Each crossing between lane and top is flop to flop. We give each such path 55%
of the period on the top side and 45% inside the lane (647 ps and 529 ps at
850 MHz). The lane side is a pin and a flop. Beyond its pin flops the top's
longest path carries ``ow_`` words from beside ``u_lane0`` to the output buffers,
about 460 um. At a plan figure of 1 ps per um for buffered wire it takes about
575 ps with the flop and the macro setup, well inside the period. If the router
shows otherwise, the top may add a register stage in the band for the west
lanes' words. ``ow_last`` goes through the same stage as the words, and the
``ow_free`` rule does not depend on the delay.

The streams have 40% of the period outside the block on each side and the
register port 50% of its 10 ns period.


Floorplan
=========

Lane outline
------------

The lane holds 8,146 um2 of macros. Its cells take about 4,000 um2 at placement
(a plan figure to be replaced by the first measured placement). Later steps add
area that the outline must already hold:

===========================================  ============
allowance                                    area (um2)
===========================================  ============
cells at placement                           4,000
hold buffers on about 1,390 macro inputs     400
scan path hold buffers and the clock tree    200
ECO, 2% of cell area                         90
total cells at the end                       4,690
===========================================  ============

The hold figure counts up to five HB1xp67 cells (0.058 um2) on each macro
input, because the macros need 50 ps of hold. At 46% utilization, macros and
cells need (8,146 + 4,690) / 0.46 = 27,900 um2. At an aspect of 1.28 this gives
an outline of 190 x 148 um (28,120 um2, 45.6%). The outline is set again from
the first measured placement, grown by the same allowances, and the top
follows from it.

The banks form two rows of eight across the north part of the lane. Each row
is four pairs whose pin edges face each other across a 12 um channel. The page
buffer sits at the west edge and the four count tables stand beside it in two
facing pairs. Across the lane that is 16.72 + 28.72 + 4 x 28.72 = 160 um of
macros and channels, which leaves 30 um for gaps and halos. The two bank rows
take 84 um of the height, which leaves a south band about 55 um high for the
loader, counters, scatter queues, chaser and packer. The chaser sits under the
middle of the bank rows. The farthest bank pin is then about 60 um across and
100 um up from it.

All 292 lane pins sit on the south edge, an average of 0.65 um apart. ``u_lane2``
and ``u_lane3`` are mirrored in the top, so their pins face north. The lane routes
M1 to M6.

Built lane
----------

The floorplan step applies the allowances above to the synthesized netlist,
which gives 5,032 um2 of cells at the end, and sets a die of 181.494 x
163.890 um around a core of 179.334 x 161.730 um (R4). The routed lane holds
4,682 um2 of cells, and with the macros and taps it fills 44.8% of the core
(R4).

In the routed lane (``doc/images/ibwt_lane_route.png``, R4) most of the core
south of the second bank row is empty. The macro rows set the core width and
the 46% target sets the height, so the 74.5 um of rows below the banks are area
that the target asked for rather than area that the logic needs. Every unit but
the packer reads or writes a macro, and the timing-driven placer, at a target
density of 62%, keeps that logic in the pin channels between the macros and in
a strip just under the second bank row. Only the packer, with the output-word
pin flops and the port buffers, goes down to the south pins. Counted in R4's
routed database:

=================================  ==============  ======
region                             y (um)          cells
=================================  ==============  ======
among the macro rows               75.6 to 162.8   20,156
strip under the second bank row    60 to 75.6      7,518
middle of the south band           40 to 60        610
cluster at the south pins          1.1 to 40       5,088
=================================  ==============  ======

The page-input pin flops stay with the loader between y 40 and 80 um, so their
paths from the port buffers at the pins cross most of the south band. Every
port path still meets in R11's sign-off timing, and none of them is the lane's
worst. The worst port paths in the functional mode are:

==========================================  ======  ======  ==========
path                                        check   corner  slack (ps)
==========================================  ======  ======  ==========
``pg_data[117]`` to its pin flop            setup   SS      +271.6
``ow_addr[1]`` pin flop to the port         setup   SS      +303.5
last flop of chain 6 to ``scan_out[6]``     setup   SS      +236.1
``pg_data[112]`` to its pin flop            hold    FF      +16.6
``scan_in[5]`` to its first flop            hold    FF      +17.7
``ow_data[70]`` pin flop to the port        hold    FF      +49.3
==========================================  ======  ======  ==========

The lane's worst paths are internal, with +168.9 ps of setup and +15.0 ps of
hold slack (R11). In the shift mode the port paths keep the same hold slack and
have more than 3.9 ns of setup slack (R11).

Top outline
-----------

The top outline is an L with a notch at the northeast corner for the host DMA
block, and it is derived from the lane outline. The west leg holds the four
lanes as two pairs, with 5 um to each die edge and a 10 um channel inside each
pair, so it is 5 + 190 + 10 + 190 + 5 = 400 um wide. A notch of 40% of the width
then makes the die 400 / 0.6 = 667 um wide and the notch 267 um. Two lane rows,
the 5 um margins and a 57 um band between the rows make the die 363 um high. The
notch takes 45% of that, 163 um, which leaves the region south of it 200 um
high. With the planned lane these are the figures below, and they move with
the measured lane.

::

          x=0                          x=400                  x=667
   y=363  +-----------------------------+
          |  u_lane0      |  u_lane1    |   notch (host DMA)
          |  pins S       |  pins S     |
   y=210  +-----------------------------+
          |  band (y 153 to 210)        +---- out_ pins ---------+ y=200
          |  in_ > distributor . . . . . . . > reorder, streamer |
   y=153  +-----------------------------+  8 output buffers      |
          |  u_lane2      |  u_lane3    |                        |
          |  pins N       |  pins N     |                        |
   y=0    +--------------------------------- reg_, clk, rst, scan-+

The lanes sit at x 5 to 195 and 205 to 395, with ``u_lane0`` and ``u_lane1`` at y
210 to 358 and ``u_lane2`` and ``u_lane3`` at y 5 to 153. All lanes face the band
with their pins. The band holds the distributor at the west end, the top's pin
flops beside each lane and the rest of the top's logic, and carries the words
east. At most about 570 signals cross any vertical cut of it (the four ``ow_``
buses at the east end, or two ``ow_`` and two ``pg_`` buses in the middle). On M4
and M6 alone the band has about 2,080 horizontal tracks, and 1,700 where it
passes the inner corner at 47 um. The region south of the notch holds the eight
output buffers in two rows of four and the streamer. The west lanes' words go
down into the band and east around the inner corner.

Pins sit on three edges:

=========================  =====================================  ======
edge                       ports                                  pins
=========================  =====================================  ======
west                       ``in_``                                131
inner edge at y 200,       ``out_``                               132
facing the notch
south                      ``reg_``, clocks, resets, ``scan_``,   97
                           ``test_mode``
=========================  =====================================  ======

The top routes signals up to M7. Its area is 667 x 363 - 267 x 163 = 198,600
um2.


Power grid and IR drop
======================

The lane grid has rails on M1 and M2 along the cell rows, vertical
straps on M5 and horizontal straps on M6. The macros' supply pins are stripes
on M4 and connect to the M5 straps above them. The lane's M6 straps are its
supply pins. The top has the same lower grid for its cells and buffers. Its
M8 and M9 straps cover the whole L and are fed from the bump array. An M7 grid
under them runs over everything and drops onto the lanes' M6 straps and the
top's own M6 straps.

The static drop limit of 3% per rail is split between the levels, since their
drops add: 1% inside a lane (from its M6 supply pins to its cells and macros)
and 2% at the top (from M9 to the lanes' pins and the top's cells). For IR we
take these macro powers at 850 MHz (estimates):

===================  ===========  =========  ==========
macro                power (mW)   per lane   top
===================  ===========  =========  ==========
fakeram7_256x32      1.0          16.0
fakeregfile_128x64   1.2          4.8
fakeram_256x128      2.0          2.0        16.0
total                             22.8       16.0
===================  ===========  =========  ==========

The lanes draw most of the top grid's current. Each lane's total power (macros,
cells and clock) is applied as a load at that lane's supply pins in the top's IR
analysis. The load is a fixed 90 mW a lane (``macro_mw.ibwt_lane`` in
``signoff/ibwt_top.toml``). The lane's own sign-off measured 85.8 mW at 820 MHz
(R11), which scales to 88.9 mW at 850 MHz, and the 850 MHz revision confirms the
load with its own lane sign-off, which measured 88.0 mW (R19). The figure is
fixed rather than read from the lane's run, because a top run without the
lane's report would otherwise count the lanes as drawing nothing.

The bumps sit on a 25 um lattice with 16 um pads, VDD and VSS alternating like
a checkerboard. The top's M8 and M9 straps are 2.0 um wide and repeat every
6.25 um for each supply, so that every pad lies over two or three straps of its
own supply. The M7 straps are 0.544 um wide and repeat about every 5.5 um. The
drop analysis draws each lane supply pin's current at the middle of the pin, and
most of a lane's pins are straps across its whole width, so the M7 pitch is
chosen to fit a whole number of times between the two lane columns and a VDD
and a VSS strap straddle the middle of every lane. In the first pass, with one
strap per supply every 25 um on M8 and M9 and every 10.88 um on M7 at an
arbitrary phase, the lanes dropped 6.35% in the top grid, three times the 2%
share. The split is locked in each level's sign-off limits. With the grid as
built, both levels keep within their shares:

=====  ======  ===========================  =====
level  share   worst static drop            run
=====  ======  ===========================  =====
lane   1%      0.50%                        R11
top    2%      1.58% on VSS, 1.08% on VDD   R12
=====  ======  ===========================  =====


Sizes
=====

The plan's cell figures were estimates made before synthesis. The table sets
them beside what synthesis and the routed databases gave. Cells are standard
cells without taps, end caps, fill and macros.

=====  ==========  ===========  =======  ===========  ======  ======
level  plan cells  synthesized  placed   plan flops    flops   macros
=====  ==========  ===========  =======  ===========  ======  ======
lane   26,000      26,455       33,372   about 4,500  5,752   21
top    14,000      7,303        14,566   about 2,000  1,941   8
block  118,000     113,123      148,054               24,949  92
=====  ==========  ===========  =======  ===========  ======  ======

The synthesized counts are those of R11 and R12. The placed counts and the
flops come from the routed databases of R4 and R10, which R11 and R12 judged.
The block row counts four lanes and the top. The sign-off's own count over all
levels, which leaves out buffers and tie cells, is 113,078 (R12). The outlines
came out at a 181.494 x 163.890 um die for the lane (R4) and an L in a
638.496 x 395.280 um box with a 255.420 x 177.930 um notch for the top (R10),
against the plan's 190 x 148 um and 198,600 um2.

The lane is 455 cells over the plan at the default queue depth of 4 (section
"Sizing parameter"). The top synthesized to 7,333 cells at the trial synthesis
(R1), to 7,321 at the RTL freeze (15fc58f) and to 7,303 since ``scan_in[0]`` is
timed against ``clk_reg`` (R12). It is about half the plan's figure because the
plan overestimated the top's logic, mainly the streamer and the register port,
while its 1,941 flops are close to the planned 2,000, so no function is
missing (R1).

The flow adds the cells below between synthesis and the routed database,
counted by instance name in the routed databases of R4 and R10. The scan swap
and stitching add no cell in the lane, since the flops are swapped one for one
and linked directly. Tap and end cells are not counted.

=================================================  ======  ======
cells                                              lane    top
=================================================  ======  ======
synthesized                                        26,455  7,303
hold buffers                                       3,853   2,030
buffers and inverters of timing and slew repair    2,234   4,683
tie cells, one for each macro input tied low       343     0
clock tree buffers                                 307     201
port buffers                                       290     318
scan lockup latch and buffers on the lanes' scan   0       33
outputs
logic remapped by repair, less the cells removed   -110    -2
routed                                             33,372  14,566
=================================================  ======  ======

Four lanes and the top then hold 4 x 33,372 + 14,566 = 148,054 cells, about
30,000 more than the plan's 118,000, which counted neither hold buffers nor
repair. The lane's 3,853 hold buffers stay well under the 7,000 that five on
each of about 1,390 macro inputs could have reached.

Sizing parameter
----------------

``SCATTER_QUEUE_DEPTH`` sets the entries of each bank queue, from 2 to 6, and is a
parameter of ``ibwt_lane`` and ``ibwt_scatter``. The top instantiates the lanes
without an override, so the default of 4 is what is built. Each step of depth
adds 448 flops (16 queues of 28 bits) and their input muxes, about 2,000 cells.
The depth may be moved within 2 to 6 after the first synthesis to bring the lane
nearest 26,000 cells, but only to a depth at which the model's throughput runs
and the bench's workload still meet the goal of section "Phase schedule".


ECO to 850 MHz
==============

The 820 MHz databases sign off first and are frozen. The raise to 850 MHz takes
at most three ECO rounds, each a script on the routed lane and top databases.
A round may resize, swap the Vt of, or buffer at most 5% of a level's instances
and add at most 2% of its cell area, and each round is proved equivalent to the
frozen RTL. The RTL, outlines, pins, macro placement, power grid and clock tree
stay as signed off. SLVT cells stay at or below 32% at every level before and
after each round. The base closes with at most 17% SLVT, so three rounds of 5%
swaps cannot break that limit. The other limits are the same for both
revisions.

The rounds are scripts under ``eco/``. Make applies them in order to copies of
the routed 820 MHz databases, so the base is never touched, and each level of
the 850 MHz revision is judged by its own sign-off configuration
(``signoff/ibwt_lane-850.toml`` and ``signoff/ibwt_top-850.toml``). The revision
reads the same SDC files with ``CLK_CORE_PERIOD`` set to 1176, and in the
functional mode ``constraints/clk_core_850.sdc`` after them, which keeps the
setup uncertainty at 36.6 ps (section "Timing budgets").

Register port ECO
=================

Every L revision carries the register port's third request flop by a
functional ECO on the routed 820 MHz top (``eco/request_stage.tcl``). The top's
layout is built from the register port with two request flops, and the ECO
adds ``request_middle`` (an SDFHx1 beside ``request``, on the same ``clk_reg``
leaf and scan enable, and stitched just ahead of it in its chain) and one NOR2
that forms ``request``'s next state from the synchronized port reset. No other
cell is moved or resized. The 850 MHz and 1 GHz rounds, ECO 1, the spare cells
and ECO 2 all start from this database, so each revision's top is proved equal
to the RTL with the flop. The lanes have no register port and are unchanged.
The rectangular derivative is synthesized from the RTL and carries the flop
without an ECO.

Spare cells
===========

The 850 MHz line carries a spare-cell revision, so that a change found after it
can be made in the metal and via layers alone. Islands of spare cells are added
to the routed 850 MHz lane and to the routed 850 MHz ECO 1 top by
``eco/spare.tcl``. Every start cell keeps its place, master and connections,
and only fill gives way.

Each island holds the same generic mix, sized for the small register and
control fixes that late changes usually are:

==========================================  ==========================================
fix                                          cells of the island
==========================================  ==========================================
a flop with a load enable and a reset        SDFHx1, AOI22x1 (enable mux), NOR2x1
                                             (reset), INVx1 (QN to Q)
an AND-OR term or a small decode             2 AND2x2, OR2x2, OAI22x1, 2 NAND2x1,
                                             NOR2x1
an inverter                                  INVx1
a buffer for a long net                      BUFx4
==========================================  ==========================================

One TIELOx1 cell holds every input of the island low, the flop's D, SI and SE
included, so an unused spare flop holds a tied value and is on no scan chain.
No start flop is rewired. Outputs are left open. An island is 1.50 um2 with its
flop and 1.14 um2 without.

Islands stand on a square grid over the core, wherever a row lies within a
quarter pitch of the grid point, and two or three more surround each block of
control logic: in the lane the chaser, scatter, counters and loader, in the top
the register block, distributor, order FIFO and reorder control. The grid pitch
is 20 um in the lane and 70 um in the top, which brings both to between 1% and
2% of the level's standard-cell area.

A spare flop is clocked only from a leaf of the main ``clk_core`` tree whose
every sink is a flop, with at least four of them. That rules out ``clk_reg``
leaves, leaves behind a clock gate, the leaves that feed clock gates (these run
early, and a flop on one started the hold paths that ECO 1 had to buffer) and
macro leaves. A leaf takes at most two new sinks and never goes past the tree's
cluster size of 24. An island without such a leaf within reach (25 um in the
lane, 40 um in the top) has no flop. The script stops on any other choice.

==========================================  ============  ============
figure                                       lane          top
==========================================  ============  ============
islands (on the grid, beside control)        72 (60, 12)   24 (16, 8)
islands with a flop                          23            13
spare cells                                  959 (2.87%)   325 (2.21%)
spare cell area                              90.26 um2     32.03 um2
share of the standard-cell area              1.93%         1.74%
largest distance from a row site to an       22.8 um       59.2 um
island
==========================================  ============  ============

The percentages of cells count against the level's start cells without fill
and taps (33,372 in the lane, 14,728 in the top). The figures are those of the
reports ``spare.figures.txt`` of ``make spare-lane spare-top``, run on
2026-12-24 at the commit that adds this section.

The first change to use the islands, ECO 2 (STOP_ON_ERROR), took 37 spare
cells of ten top islands: the register block's two islands for the new
register, its armed copy and the decode, three islands beside the distributor
for the start condition and its armed copy, and the buffers of five more
islands on the way between them and for hold. Every kind of the mix was used
and no island ran short, so the mix and grid stand as derived above. The
stop bit crosses about 330 um from the register block to the distributor's
start gate, through four spare BUFx4, which is the case the buffer in each
island is meant for (run record "ECO 2: STOP_ON_ERROR", section "Layout change").


Rectangular derivative
======================

The accelerator's next floorplan moves the host DMA block out of the engine's
corner to its east side, so the engine's site becomes a rectangle of at most
200,000 um2 with an aspect of at most 1.3:1, the upstream decoder still on the
west. The derivative implements the function of the 850 MHz ECO 2 revision
(the frozen RTL with the ECO 1 and ECO 2 patches, applied to copies under
``build/eco2/src``) anew in that site at 850 MHz, with four copies of the
850 MHz spare lane (181.494 x 163.890 um) as a hard macro. Every released
revision stays as it is. This section derives the floorplan from the lane and
the site. The flow computes each figure from the same settings
(``flow/rect/setup.tcl`` after ``flow/top/setup.tcl``), and the run record
"Rectangular derivative" sets the built figures beside these.

Outline
-------

The lanes keep the arrangement of the L's west leg. Lanes 0 and 1 stand in the
north row with their pins south, lanes 2 and 3 in the south row mirrored about
the x axis with their pins north. The lane edge margin is 5 um, snapped to
5.022 um (whole sites) across and 5.130 um (whole rows) up; the channel between
the lanes of a row is 10 um, snapped to 10.044 um; and the band between the
rows is 57 um, snapped so that the north row starts on a row, to 57.240 um. The
block of lanes is then

* 2 x 5.022 + 2 x 181.494 + 10.044 = 383.076 um wide, and
* 2 x 5.130 + 2 x 163.890 + 57.240 = 395.280 um high,

as in the L. The die takes the block's height and the largest whole number of
sites in width that keeps the area within 200,000 um2: 200,000 / 395.280 =
505.97 um, so 9,369 sites, 505.926 um. The outline is 505.926 x 395.280 um,
199,982.4 um2, aspect 1.280. The strip east of the lanes is 505.926 - 383.076 =
122.850 um wide and the full height. The core stays four rows (1.080 um)
inside every edge, as in the L.

::

          x=0                 x=383                          x=506
   y=395  +-------------------+-------------------------------+
          | u_lane0 | u_lane1 | buf0 |ch| buf1   buf2 |ch| buf3 |  north row
          | pins S  | pins S  |      (lanes 0 and 1's pairs)   |  y 237.6 to 321.6
   y=226  +-------------------+                                |
          | band: in_ > distributor . . . > reorder, streamer  > out_ (east)
   y=169  +-------------------+                                |
          | u_lane2 | u_lane3 | buf4 |ch| buf5   buf6 |ch| buf7 |  south row
          | pins N  | pins N  |      (lanes 2 and 3's pairs)   |  y 75.6 to 159.6
   y=0    +-------------------+--- clk, rst, reg_, scan_, test_mode (south)

Output buffers
--------------

The eight 256x128 output buffers are 16.72 x 84 um, with all their pins on the
west edge. The L's single row of four facing pairs needs 4 x 53.47 + 5 gaps,
about 214 um, and does not fit a 123 um strip. In the strip they stand as four
facing pairs in two rows of two:

* A pair is two buffers whose pin edges face each other across a 20 um pin
  channel (20.034 um in whole sites): 2 x 16.72 + 20.034 = 53.474 um. The
  even buffer of a pair is mirrored, as in the L.
* Two pairs take 106.948 um of a row. From the lanes' east edge (378.054 um)
  to the core's east edge (504.846 um) there are 126.792 um. The west pair
  stands off the lanes by the lane edge margin (5.022 um), the east pair is
  flush with the core's east edge, and the 14.822 um left lie between the
  pairs. A gap between a macro and the core edge of 1 to 14 um would leave rows
  too short for taps, which the floorplan check forbids; the gap between the
  pairs is over 14 um, so its rows keep taps and take hold buffers.
* The north row holds lanes 0 and 1's pairs (buffers 0 to 3), the south row
  lanes 2 and 3's (buffers 4 to 7), each lane's pair on the same side as in the
  lane row: the west lane's pair to the west. A lane's output words leave the
  band's east end and turn at once into its own pair's channel, so the west
  lanes' words, the L's long class, run about 200 um along the band and no
  longer round an inner corner.
* Each row stands 10 um off the band (``buffer_band_gap``), so the region
  between the rows, at the band's level, is 78.0 um high once each buffer is
  moved up onto the M4 tracks (north row y 237.6 to 321.6, south row 75.6 to
  159.6). It holds the reorder and the streamer, which reads all eight
  buffers through the open ends of the four channels, and the output pins lie
  east of it.

The register block and the reset controller sit south of the south row, by the
south pins. North of the north row lies only spare-cell and repair room.

Pins
----

===========  ==================================  =====  ======================  ============  =====
edge         ports                               pins   span (um)               pitch (um)    layer
===========  ==================================  =====  ======================  ============  =====
west         ``in_``                             131    y 170.9 to 183.9        0.096 to      M4
                                                                                0.576
east         ``out_``                            132    y 166.188 to 229.068    0.480 (10     M4
                                                                                M4 tracks)
south        ``clk_``, ``rst_``, ``reg_``,       97     x 388.1 to 500.8        0.096 and up  M5
             ``scan_``, ``test_mode``
===========  ==================================  =====  ======================  ============  =====

* West: the input stream stays where the L has it, at the band, where the
  distributor takes it; the pin placer packs it at the band's south end, as in
  the L.
* East: the 132 output pins are set one by one on M4 tracks, 10 tracks apart
  and centred on the band's middle (y 197.64), so that the span (62.9 um) lies
  inside the 78 um between the buffer rows and no pin is beside a buffer. The
  four control pins stand in the middle of the data pins, because
  ``out_tready`` enables every output register, as in the L.
* South: clocks and resets enter in the 10 um just east of the lanes
  (x 388.1 to 398.1), which is the L's place for them and the nearest point of
  the south edge to the lanes and the band, so the trees reach the lane pins as
  in the L. The register port, scan and ``test_mode`` take the rest of the
  strip's south edge, by the register block.

The figures are those of the placed database (the floorplan check prints each
edge's span and pitch).

Tracks
------

* Across the band (57.240 um), the horizontal layers M4 (0.048 um pitch) and
  M6 (0.064 um) give 1,192 + 894 = 2,086 tracks, as in the L. The most signals
  that cross a vertical cut of the band are the four lanes' output-word buses
  at its east end, 4 x 139 = 556 (``ow_data``, ``ow_addr``, ``ow_valid``,
  ``ow_last``, ``ow_free``), or two output-word and two page-word buses in its
  middle, about 570: a quarter of the tracks.
* Into the strip, between the buffer rows (78.0 um), M4 and M6 give 1,625 +
  1,218 = 2,843 tracks for those 556 signals, the streamer's 132 output pins
  and the register block's wires. Nothing has to pass beside a buffer row to
  reach the pins.
* Into each pair's channel (20.034 um), the vertical layers M3 (0.036 um), M5
  (0.048 um) and M7 (0.064 um) give 556 + 417 + 313 = 1,286 tracks for the two
  buffers' 2 x 267 signal pins. Each pin itself sits on its own M4 track on the
  buffer's edge.

Power grid and bumps
--------------------

The rectangle keeps the L's grid: the same straps, widths and pitches on M1,
M2, M5 and M6 for the top's cells, M7 at the pitch that fits a whole number of
times between the two lane columns (5.468 um, with the VDD and VSS straps
straddling each lane's middle), and M8 and M9 at 2.0 um every 6.25 um for each
supply. The lane columns stand where they do in the L, so the M7 pitch and
phase are the L's. The bump lattice is the L's 25 um checkerboard with 16 um
pads, laid over the rectangle: 20 columns by 15 rows, 300 bumps, each feeding
three points on every M9 strap of its supply under its pad, 1,350 points on
VDD and 1,350 on VSS. The last column's pads end at 495.5 um, 10.4 um inside
the east edge. The grid step is the L's (``flow/top/pdn.tcl``), run on the
rectangle's floorplan, and ``make power-sources-rect`` copies the feed points
it writes to ``signoff/ibwt_top-850-rect.power.toml``; the L's list stays as it
is. The IR analysis loads each lane with 90 mW, as for the L, against the
spare lane's own 88.07 mW, and the top's share of the drop is 2%.

Spare cells and scan
--------------------

The derivative carries islands of the generic mix of section "Spare cells"
from placement on: on a 70 um grid wherever a row lies within a quarter pitch
of the grid point, and two more beside each block of control logic (register
block, distributor, order FIFO, reorder), whose places a trial global placement
gives. Each island stands in one row, in free sites, and is held there. As this
is a new build, every island has a spare flop, clocked from the ungated
``clk_core`` port net like the other flops (the tree then buffers it), with SE
on ``scan_en`` and SI on a chain; only its D is tied low. The chain stitch of
the placement step takes the spare flops in by location like any other flop,
and may not end a chain segment on one, since spare flops hold the same value
in the functional mode. A later metal change rewires D and the outputs only.

Hold after routing
------------------

The route stage repairs hold with both corners loaded in one session. At the
derivative's input ports, whose registers in the distributor are clocked
through its clock gate some 67 ps after the mean arrival that the port budget
refers to, that session read hold about 9 ps better than a session with the
fast corner alone. A hold stage therefore follows the route
(``flow/rect/hold.tcl``, ``make hold-rect``). With the fast views alone, it puts
one BUFx2 in front of every functional endpoint under 12 ps, in passes, while
every other cell stays where it stands and only the new buffers' nets are
routed again. A session with the slow views alone then stops the stage if
setup of either mode is below zero. The margin of 12 ps is the 7.6 ps that the
L tops keep at sign-off plus the 4.3 ps by which the sign-off read the worst
of those paths below a session with the fast corner alone. The L tops'
flow has no such stage.
