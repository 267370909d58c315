==============================================
Fluorite-IBWT port and register specification
==============================================

Fluorite-IBWT takes pages in on one 128-bit stream and sends the decoded pages
out on another, both on ``clk_core``. A 32-bit request and acknowledge port on
``clk_reg`` reaches the enables, the error status and the page counters. Each
clock domain has an asynchronous reset. The top and each lane meet at the
lane port, which is specified at the end because both sides are verified
against it. How the block works inside is in *Fluorite-IBWT design
specification*.


Top ports
=========

=====================  ====  =====  ==========  ==========================================
port                   dir   width  clock       use
=====================  ====  =====  ==========  ==========================================
``clk_core``           in    1                  core clock, 820 MHz (850 MHz after the ECO)
``clk_reg``            in    1                  register port clock, 100 MHz
``rst_core_n``         in    1      async       core reset, active low
``rst_reg_n``          in    1      async       register port reset, active low
``in_tvalid``          in    1      clk_core    input beat valid
``in_tready``          out   1      clk_core    input beat taken when high with valid
``in_tlast``           in    1      clk_core    last beat of an input page
``in_tdata``           in    128    clk_core    input beat
``out_tvalid``         out   1      clk_core    output beat valid
``out_tready``         in    1      clk_core    output beat taken when high with valid
``out_tlast``          out   1      clk_core    256th beat of an output page
``out_tuser``          out   1      clk_core    the page had a framing or header error
``out_tdata``          out   128    clk_core    output beat
``reg_req``            in    1      clk_reg     access request
``reg_we``             in    1      clk_reg     1 for a write, 0 for a read
``reg_addr``           in    8      clk_reg     byte address, bits 1:0 ignored
``reg_wdata``          in    32     clk_reg     write data
``reg_ack``            out   1      clk_reg     access acknowledge
``reg_rdata``          out   32     clk_reg     read data, valid while ``reg_ack`` is high
``scan_en``            in    1                  scan shift enable, low in function
``test_mode``          in    1                  test mode, low in function
``scan_in``            in    8                  scan chain inputs
``scan_out``           out   8                  scan chain outputs
=====================  ====  =====  ==========  ==========================================

``scan_out`` is tied to zero in the RTL and carries the chains only in the
netlist. In functional operation ``scan_en`` and ``test_mode`` must be low.


Streams
=======

Both streams are AXI4-Stream with only the signals above. A beat is transferred
in a cycle where ``tvalid`` and ``tready`` are both high.

Input pages
-----------

An input page is one header beat followed by 256 data beats, with ``in_tlast``
on the 257th beat. The header carries the four origins:

==========  ================================================
bits        content
==========  ================================================
15:0        origin of block 0
31:16       origin of block 1
47:32       origin of block 2
63:48       origin of block 3
127:64      ignored
==========  ================================================

An origin must be 0 to 1023. Page byte ``n`` sits in data beat ``n/16`` (the first
data beat after the header is beat 0) at bits ``8*(n%16)+7`` to ``8*(n%16)``.
Block ``b`` is page bytes ``1024*b`` to ``1024*b+1023``, which is data beats
``64*b`` to ``64*b+63``.

For example, a header with origins 5, 1023, 0 and 700 is
``in_tdata = 128'h0000_0000_0000_0000_02BC_0000_03FF_0005``. If the first 16
bytes of block 0 are ``0x00``, ``0x01``, up to ``0x0F``, the first data beat is
``in_tdata = 128'h0F0E0D0C_0B0A0908_07060504_03020100``.

``in_tready`` is low while the block cannot take a beat. Between pages that is
while ``ENGINE_EN`` is low or no enabled lane holds a free page credit. Inside a
page it is low at least while a short page is padded. While ``ENGINE_EN`` is 1
and an enabled lane holds no page, a header is taken in the cycle it is
offered. This holds from the ``reg_ack`` of the CTRL write that set these bits,
and from 40 cycles after ``E1`` of a core reset (section "Resets").
Beyond that, the sender must not rely on any rate.

Output pages
------------

An output page is 256 beats in the same byte order, with ``out_tlast`` on the
256th. Pages leave in the order their headers were taken on ``in_``. All
beats of a page that had an error carry ``out_tuser`` high, and all beats of
a good page carry it low. ``out_tvalid`` may be low between beats of a page.
While ``out_tvalid`` is high and ``out_tready`` low, ``out_tdata``, ``out_tlast``
and ``out_tuser`` hold their values. ``out_tvalid`` falls without a transfer only
in a core reset.

Each output page is the inverse transform of the page as it was passed to a
lane, after padding or cutting and with ten-bit origins. The reference model
predicts flagged pages as well as good ones.

Framing and header errors
-------------------------

================  ============================================  ================
case              what the block does                           ERROR bit
================  ============================================  ================
short page        ``in_tlast`` on beat ``m`` of 1 to 256 (the   SHORT_PAGE
                  header is beat 1). The beats taken are used,
                  and the page is padded with zero data beats
                  up to 256 while ``in_tready`` is low. The
                  padding beats follow the ``in_tlast`` beat
                  at one a cycle.
long page         no ``in_tlast`` on beats 1 to 257. The page   LONG_PAGE
                  ends with beat 257. Then input beats are
                  taken and dropped up to and including the
                  next beat with ``in_tlast``.
header error      an origin above 1023. Its low ten bits are    HEADER_ERROR
                  used.
================  ============================================  ================

A page can have a header error together with a short or long page. Each error
sets its own bit, and the page is counted once in ERROR_PAGES. A flagged page
still comes out as 256 beats, all with ``out_tuser`` high. The beat after a
page's last beat, or after the last dropped beat of a long page, is taken as a
header.

For example, a header beat with ``in_tlast`` high starts a page whose 256 data
beats are all padding. The blocks are then all zero, so the page comes out as
256 beats of zero with ``out_tuser`` high, whatever the origins. A header whose
origin 1 is ``0x0400`` gives a page decoded from origin 0 in block 1, flagged as
a header error.

Latency
-------

The block holds no randomness, so the time a page spends inside an idle engine
is a fixed number of cycles for given page contents and history. The table
counts from the cycle in which the header beat is taken on ``in_`` to the cycle
in which the page's last beat is taken on ``out_``. The figures hold with one
lane enabled (``CTRL`` = ``0x11`` for lane 0), no gaps between input beats and
``out_tready`` held high, for the pages below sent in this order as the lane's
first pages after a core reset. They are the same for each of the four lanes.
Each page is sent once the one before has left, except text page 2, which
follows text page 1 at once. The text pages are the first three of the
reference model's generated text pages (``tests/cases/text_pages.hex``).

=======================================================  ======
page                                                     cycles
=======================================================  ======
queue contention page, all four origins 0 (see below)    5,866
zero page (every byte and origin 0)                      5,804
zero page with origins 0, 12, 8 and 4                    6,827
block 0 of text page 0 in all four blocks, one origin    5,804
text page 0                                              5,835
text page 1                                              5,823
text page 2, right behind text page 1                    7,490
=======================================================  ======

In the contention page, block ``b`` ends in ``(16 - 4b) mod 16`` bytes of
``0x00``, and byte ``i`` before them is ``1 + i mod 16``. The four blocks then
mostly write the same successor bank in the same cycles. With origins 0, 12, 8
and 4 the four threads of a zero page all read bank 0 at every step. In the
fourth row every block takes the origin of block 0 of text page 0. The last
beats of text pages 1 and 2 leave 4,137 cycles apart, which is the page period
of one lane for these pages.

The scatter queues take the blocks in a rotating order that advances in every
scatter cycle and starts only at a reset. A page whose blocks meet in the queues
(the contention page and the text pages) can therefore take a few cycles more or
less after other pages. We saw no such change for the other three pages, and
moving a header by a few cycles changed no figure in our runs. A design change
that moves any figure, such as a new arbitration or queue order that still
gives correct data, must update this table.

Register port
=============

Handshake
---------

Accesses use a four-phase handshake on ``clk_reg``:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``.
2. The block performs the access once and raises ``reg_ack``, with ``reg_rdata``
   valid for a read.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``.

The host holds address, direction and write data while ``reg_req`` is high, and
raises a new request only while it sees ``reg_ack`` low. The block holds
``reg_rdata`` while ``reg_ack`` is high. For a write, ``reg_rdata`` has no meaning.

Outside a core reset and with ``clk_core`` running, ``reg_ack`` rises within 8
``clk_reg`` cycles after the first rising edge at which ``reg_req`` is high, and
falls within 8 ``clk_reg`` cycles after the first rising edge at which ``reg_req``
is low.

An access is performed at one ``clk_core`` edge and belongs to the cycle that
this edge ends. A read returns the register's value before any update made at
that edge, so a counter that increments at the
same edge shows the new value on the next read. A write takes effect at that
edge. Seen from the port, a read returns a value that the register held at
some time between the rise of ``reg_req`` and the rise of ``reg_ack``. All 32 bits
come from the same cycle.

Register map
------------

Registers are 32-bit words at word-aligned byte addresses. ``reg_addr[1:0]`` is
ignored, so ``0x01`` reaches CTRL. An address without a register reads 0 and
ignores writes, and every access is acknowledged.

=======  ===========  ======  =============  =========================================
addr     name         access  reset          content
=======  ===========  ======  =============  =========================================
0x00     CTRL         RW      0x0000_00F1    enables
0x04     STATUS       RO      0x0000_0000    activity
0x08     ERROR        RW1C    0x0000_0000    sticky error flags
0x0C     PAGES_IN     RO      0x0000_0000    pages taken
0x10     PAGES_OUT    RO      0x0000_0000    pages sent
0x14     ERROR_PAGES  RO      0x0000_0000    flagged pages taken
0x18     FIRST_ERROR  RO      0x0000_0000    first flagged page, ECO revisions only
=======  ===========  ======  =============  =========================================

Bits not listed below read 0 and ignore writes. Writes to read-only registers
are ignored.

CTRL

=======  =============  ==================================================
bits     name           meaning
=======  =============  ==================================================
0        ENGINE_EN      1 lets the distributor take new headers
1        STOP_ON_ERROR  1 clears ENGINE_EN when a flagged page is taken
                        (850 MHz ECO 2 revision only, see "Stop on error")
7:4      LANE_EN        bit ``L`` set lets lane ``L`` get new pages
=======  =============  ==================================================

STATUS

=======  ============  ==================================================
bits     name          meaning
=======  ============  ==================================================
3:0      LANE_BUSY     bit ``L`` set while a page is inside lane ``L``
                       (``lane_busy`` of that lane). The bit is set 5
                       cycles after a header for lane ``L`` is taken on
                       ``in_``, and clears before the lane's last page is
                       presented on ``out_``.
8        INPUT_BUSY    a page is in the distributor, from its header until
                       its last input beat is taken (dropped beats of a
                       long page included) and its padding is sent
9        OUTPUT_BUSY   ``out_tvalid``
20:16    ORDER_COUNT   entries in the order FIFO, 0 to 16
=======  ============  ==================================================

STATUS reads 0 only when no page is anywhere in the block.

ERROR

=======  =============  ==================================================
bits     name           set by
=======  =============  ==================================================
0        SHORT_PAGE     a short page
1        LONG_PAGE      a long page
2        HEADER_ERROR   an origin above 1023
=======  =============  ==================================================

The bits are sticky and writing 1 to a bit clears it. They are set in the cycle
a page's order entry is pushed, which is the cycle its last beat is passed to
a lane, and so no later than the page's first output beat. The order entry is
pushed in the cycle after the page's 257th beat, whether that beat was taken
or padded. ERROR, PAGES_IN and ERROR_PAGES therefore change one cycle after a
257th beat is taken on ``in_``, and ``258 - m`` cycles after an ``in_tlast`` on
beat ``m`` of a short page.

PAGES_IN, PAGES_OUT and ERROR_PAGES are 32-bit counters that wrap from
``2^32 - 1`` to 0. PAGES_IN counts each page when its order entry is pushed, and
ERROR_PAGES counts the pushed pages that carry an error. PAGES_OUT counts pages
whose last beat is accepted on ``out_`` (``out_tvalid``, ``out_tready`` and
``out_tlast`` high).

FIRST_ERROR

=======  ============  ==================================================
bits     name          meaning
=======  ============  ==================================================
31:0     FIRST_ERROR   number of the first flagged page since ERROR last
                       held no set bit
=======  ============  ==================================================

A page's number is the value PAGES_IN holds just before the page's order entry
is pushed. The first page after a core reset is therefore page 0, and the
numbers wrap with PAGES_IN. When a flagged page's order entry is pushed,
FIRST_ERROR takes its number if ERROR holds no set bit after any clearing
write of the same cycle has acted, and holds otherwise. The driver can then
ask the host to send that page again without watching ``out_tuser`` on every
output page.

For example, after a core reset pages 2 and 4 are short, and FIRST_ERROR reads
2. The host writes ``0x7`` to ERROR, and when page 6 then has a header error,
FIRST_ERROR reads 6.

Revisions
---------

FIRST_ERROR is carried by the ECO revisions: the 850 MHz ECO 1 and 1 GHz
ECO 1 revisions of release 1.2, and the 850 MHz spare-cell and 850 MHz ECO 2
revisions, whose top is built on the 850 MHz ECO 1 top. The 820 MHz
base and the 850 MHz and 1 GHz revisions of release 1.1 have no FIRST_ERROR.
There ``0x18`` reads 0 and ignores writes, as every address without a register
does.

STOP_ON_ERROR is carried by the 850 MHz ECO 2 revision only. In the other six
revisions CTRL bit 1 reads 0 and ignores writes. With STOP_ON_ERROR clear,
every other register, the streams and the ports behave the same in all seven
revisions.

Enables
-------

``ENGINE_EN`` and ``LANE_EN`` are read only when the distributor takes a header,
so a change acts at the next page boundary. With ``ENGINE_EN`` low the
distributor takes no new header. It finishes the page it is taking, padding and
the dropped tail of a long page included, and the pages already inside
finish and stream out. With ``LANE_EN[L]`` low lane ``L`` gets no new page, and
the pages it holds finish normally. With all ``LANE_EN`` bits low and
``ENGINE_EN`` high, ``in_tready`` stays low at the next header, and no error is
flagged.

A header taken after the ``reg_ack`` of a CTRL write has risen obeys the new
value. A header taken while the write is in flight may obey the old value or
the new one.

At each header the distributor picks the next lane, in the order 0, 1, 2, 3, 0
after the lane it used last, that is enabled and holds an unused credit. After
a core reset the first page goes to the first such lane from lane 0 on.

Stop on error
-------------

In the 850 MHz ECO 2 revision, ``STOP_ON_ERROR`` lets a flagged page stop the
input by itself, so that the driver can deal with the error before any later
page is taken. The bit is cleared by a core reset and otherwise changes only on
a CTRL write. Below, a page's push cycle is the cycle in which its order entry
is pushed, which is the cycle in which ERROR and the counters see the page.

A flagged page stops the block if ``STOP_ON_ERROR`` held 1 in the cycle before
its push cycle. ``ENGINE_EN`` then reads 0 from the cycle after the push, and
no later header is taken, the one right behind the page included. The page
itself is taken whole, so ``in_tready`` is low from the cycle after its last
input beat: after its last padding cycle for a short page, after its 257th beat
for a page of full length, and after the dropped beat with ``in_tlast`` for a
long page. It stays low until ``ENGINE_EN`` is written 1, and the next header is
then taken as after any enabling write. Pages already taken finish and leave
in order, and ERROR, ERROR_PAGES, FIRST_ERROR and PAGES_IN count the stopping
page as any other. ``STOP_ON_ERROR`` stays set until it is written 0, so the
next flagged page stops the block again. If ``ENGINE_EN`` is already 0, the stop
leaves it 0.

For example, the driver writes ``0xF3`` to CTRL after a core reset, and pages 0
to 6 are good. Page 7 ends on data beat 100, so it is padded and taken as a
short page. After its push ERROR reads ``0x1`` and CTRL reads ``0xF2``, and the
header of page 8 waits at ``in_`` with ``in_tready`` low. The driver reads
FIRST_ERROR, which gives 7, writes ``0x1`` to ERROR and then ``0xF3`` to CTRL,
and the header of page 8 is taken.


Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. Each must be low
at two successive rising edges of its clock to be sure of a reset. A shorter
pulse may be ignored, but it never resets only part of the block. The clock
must run during a reset. At power-up both resets are applied with both clocks
running, and the outputs are unknown until then.

Below, ``E0`` is the first rising ``clk_core`` edge at which ``rst_core_n`` is low
and ``E1`` the first at which it is high again. ``F0`` and ``F1`` are the same
edges of ``clk_reg`` for ``rst_reg_n``.

Core reset alone
----------------

A core reset drops all pages in flight, returns the registers to their reset
values and clears the counters. It leaves the register handshake alone.

=====================================  ===================================================
signal or event                        bound
=====================================  ===================================================
``in_tready`` and ``out_tvalid`` low   from at most 5 cycles after ``E0`` until the reset
                                       ends
end of the reset                       no earlier than 16 and no later than 32 cycles
                                       after ``E1``
first header taken                     while CTRL holds its reset value, a header
                                       presented from ``E1`` on is taken no later
                                       than 40 cycles after ``E1``
=====================================  ===================================================

After the reset the registers hold their reset values, so ``ENGINE_EN`` and all
lane are enabled, STATUS and the counters are zero and the first page goes to
lane 0. The first beat the block takes is a header, so the upstream sender must
start again with a header. A page whose last beat was not taken before
``out_tvalid`` fell never gets its ``out_tlast``, and the downstream receiver
must discard it.
The next page on ``out_`` starts with its first beat.

A register access keeps its handshake through a core reset:

* An access performed before the reset keeps its acknowledge. A read returns
  the value from before the reset, and a write is then undone by the reset.
* A request raised after ``rst_core_n`` has been low for at least 4 ``clk_core``
  cycles, and before the reset ends, is performed after the reset ends. A write
  then acts on the reset values, and a read returns a value from after the
  reset. ``reg_ack`` rises within 8 ``clk_reg`` cycles after the end of the reset.
* A request raised shortly before that may fall on either side of the reset.

Every request is acknowledged exactly once.

Register port reset alone
-------------------------

A register port reset abandons the access in flight. That access may or may
not have been performed and is never acknowledged. The streams, the registers
and the counters are left alone. ``reg_ack`` is low from at most 4 ``clk_reg``
cycles after ``F0`` until the next access is acknowledged. ``reg_req`` is
ignored while ``rst_reg_n`` is low. A request that is high from ``F1`` on,
including one raised in the first ``clk_reg`` cycle after ``rst_reg_n`` rises, is
performed exactly once and acknowledged within 16 ``clk_reg`` cycles after
``F1``.

After either reset, the host raises a new request only once it sees ``reg_ack``
low, and the block passes a request on only once its acknowledge from before
the reset has fallen. An acknowledge left over from before a reset is
therefore never taken for a new one.


Scan shift
==========

In a scan shift the tester holds ``test_mode`` and ``scan_en`` high and runs
both clocks. ``test_mode`` keeps every clock gate open, and ``scan_en`` holds
every memory enable low, so no macro is read or written. In the netlist the
chains pass through every flop of the top and of the lanes, the reset
synchronizers and the register port included, so a shift replaces the whole
state of the block.

A shift therefore drops every page in flight. The memories keep their contents,
but none of it is used again. After a shift the host must lower ``scan_en`` and
then ``test_mode``, and apply both resets as at power-up, before it sends a
header or makes a register access. The outputs mean nothing from the start of
the shift until the resets have acted, and the block then behaves as after a
core reset (section "Core reset alone").

The RTL has no chains, and there a shift only opens the clock gates and blocks
the macros. The units keep running on read data that was never read, so pages
in flight still come out wrong if the resets are left out.


Requests that meet
==================

Wherever two requests can meet on one register, buffer or port, the outcome is
fixed as below, or the order is stated to be free.

==============================================  ============================================
case                                            outcome
==============================================  ============================================
a write of 1 to an ERROR bit in the same        the bit stays set
cycle as a new error of that kind
a write of 1 to an ERROR bit in the same        the written bit clears and the other bit
cycle as a new error of another kind            is set
a read of a counter, ERROR or STATUS in the     the value from before the change
cycle it changes
a flagged page's order entry pushed in the      FIRST_ERROR takes the page's number
same cycle as a write that clears every bit
still set in ERROR
a flagged page's order entry pushed in the      FIRST_ERROR holds
same cycle as a write that leaves an ERROR
bit set
a flagged page's order entry pushed in the      the read returns FIRST_ERROR from before
same cycle as a read of FIRST_ERROR             the push
a write to CTRL in the middle of a page         the page goes on to its lane unchanged, and
                                                the new value acts from the next header
a CTRL write that clears ``ENGINE_EN`` during   the padding or the drop finishes, and the
padding or the drop of a long page              next header is not taken
a CTRL write that sets ``ENGINE_EN`` in the     the stop wins and ``ENGINE_EN`` reads 0,
push cycle of a page that stops the block       while ``LANE_EN`` and ``STOP_ON_ERROR`` take
                                                the written values
a CTRL write that clears ``ENGINE_EN`` in the   ``ENGINE_EN`` reads 0, as with either alone
push cycle of a page that stops the block
a CTRL write that sets ``STOP_ON_ERROR``,       the page does not stop the block, and the
clear until then, in the push cycle of a        bit acts from the next flagged page
flagged page or the cycle before
a CTRL write that clears ``STOP_ON_ERROR`` in   the page still stops the block, and the bit
the push cycle of a flagged page or the cycle   reads 0 afterwards
before, with the bit set before that
``STOP_ON_ERROR`` set while a flagged page is   the page stops the block if the write is
part-way in                                     performed two or more cycles before its push
                                                cycle, as it is when ``reg_ack`` rises
                                                before the page's last input beat is taken
a core reset with ``STOP_ON_ERROR`` set,        as any core reset. ``STOP_ON_ERROR`` reads 0
during traffic                                  and ``ENGINE_EN`` 1 afterwards, and a
                                                flagged page pushed in a reset cycle stops
                                                nothing
a read of CTRL in the push cycle of a page      the value from before the stop, with
that stops the block                            ``ENGINE_EN`` still 1
a CTRL write that clears ``LANE_EN[L]`` while   the page finishes and streams out normally
lane ``L`` holds a page
an access during a core reset                   as in section "Core reset alone"
a register port reset during an access          the access may or may not be performed and
                                                is not acknowledged
a core reset during a register port reset       each does what it does alone, in either
                                                order
two lanes finishing pages in the same cycle     each lane's buffer is marked complete, and
                                                pages still leave in arrival order
a lane writing ``ow_`` words while the          no interaction, the two are different
streamer reads its other buffer                 macros
order entry pushed and popped in one cycle      both act, ORDER_COUNT is unchanged and
                                                PAGES_IN and PAGES_OUT both count
threads of a lane's chaser ready in the same    the order is free within the figures of
cycle                                           section "Latency". Up to two threads on
                                                different banks are served, and which of
                                                the two slots takes a thread is not
                                                specified
``out_tready`` low on a page's last beat with   no buffer is freed until the beat is taken,
every lane full                                 and ``in_tready`` stays low at the next
                                                header for as long as it takes
several lanes holding a credit at a header      the rotation decides
a buffer freed in the cycle the lane writes     the order is free, ``ow_free`` follows the
``ow_last`` into its other buffer               buffer state a cycle later
==============================================  ============================================


Lane ports
==========

``ibwt_lane`` meets the top at these ports. Every functional port (``pg_``,
``ow_``, ``lane_``) has a flop at the pin inside the lane, and the top has a flop
on the other side, so each crossing is one flop to one flop. The test ports are
not registered.

=================  ====  =====  ====================================================
port               dir   width  use
=================  ====  =====  ====================================================
``clk_core``       in    1      core clock
``rst_core_n``     in    1      synchronous active-low reset, synchronized and
                                stretched by the top
``pg_valid``       in    1      page beat valid, no back-pressure
``pg_last``        in    1      257th beat of a page
``pg_data``        in    128    page beat
``pg_ready``       out   1      page credit
``ow_valid``       out   1      output word valid, no back-pressure
``ow_last``        out   1      last word of a page
``ow_data``        out   128    output word
``ow_addr``        out   8      word address in the output buffer
``ow_free``        in    1      the lane's next output buffer is empty
``lane_en``        in    1      low: the lane raises no new credit
``lane_busy``      out   1      a page is inside the lane
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      test mode
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs, tied to zero in the RTL
=================  ====  =====  ====================================================

Page beats
----------

A page on ``pg_`` is 257 beats, the header and then 256 data beats, with
``pg_last`` on the 257th. ``pg_valid`` may be low between beats. The lane has no
way to stall the distributor and must take every beat. The first beat after
reset, and the first after each ``pg_last``, is a header. The lane uses the low
ten bits of each origin field, because the distributor has already flagged
larger values.

Page credit
-----------

The lane drives ``pg_ready`` high while its loader can take a whole page at full
rate and ``lane_en`` is high. It drops ``pg_ready`` when it receives a header and
keeps it low at least until that page's last beat has arrived (in practice
until the page's scatter ends).

The distributor keeps a ``credit_used`` flag for each lane. It sets the flag
when it sends a header to the lane and clears it when it sees ``pg_ready`` low.
It sends a header to a lane only while it sees ``pg_ready`` high and
``credit_used`` clear. The flops at both ends delay ``pg_ready`` by a few cycles,
and the flag keeps the distributor from spending one credit twice. Because
``pg_ready`` then stays low for at least 256 cycles, the distributor always sees
the low before the next credit. When ``lane_en`` falls, the lane may withdraw a
credit it has raised. A header that is already on its way is still taken,
because the loader was free when the credit was given.

Output words
------------

The lane sends at most one word a cycle on ``ow_``. Output byte ``k`` of block
``b`` goes in the word with ``ow_addr = 64*b + k/16``, at byte ``k%16`` (bits
``8*(k%16)+7`` to ``8*(k%16)``). Page byte ``n`` thus lands in word ``n/16`` at
byte ``n%16``, and the buffer holds the page in output order. Each of the 256
word addresses is written exactly once per page, and ``ow_last`` is high with
the 256th word the lane sends for the page. For example, bytes 32 to 47 of
block 2 are page bytes 2,080 to 2,095 and go to word 130.

The top writes each word into the lane's current output buffer. On ``ow_last``
it marks that buffer complete and moves the lane to its other buffer, and it
drives ``ow_free`` high while that buffer is empty. The lane starts the chase of
a page only when it sees ``ow_free`` high. The chase of the next page cannot
start within 1,000 cycles of ``ow_last``, because the next page's scatter lies
between, so the flop delays on ``ow_free`` never matter.

Status and control
------------------

``lane_busy`` is high from the header the lane accepts until it sends the last
``ow_`` word of its last page. ``lane_en`` is the lane's ``LANE_EN`` bit.

Memory accesses
---------------

The lane's power figures and its scan plan rest on the rules below, which the
RTL follows. A page passes through the phases load, count, prefix, scatter and
chase, and the next page's load, count and prefix can run during the chase of
the one before (*Fluorite-IBWT design specification*, section "Phase
schedule"). Every access is one enable at the macro's pins, sampled at one
rising edge.

=====================  ===========  ===============================================
macro                  phase        accesses in one page
=====================  ===========  ===============================================
page buffer            load         one write for each data beat, in the cycle
(``u_page_buf``)                    after the beat reaches the lane pins, so every
                                    word is written once
page buffer            count        256 reads, every word once
page buffer            scatter      256 reads, every word once
count table ``b``      load         one write of zero (full mask) for each of data
(``u_count_table_b``)               beats 0 to 127, so every word is written once
count table ``b``      count        1,024 reads and 1,024 single-field writes
count table ``b``      prefix       128 reads and 128 writes, every word once each
count table ``b``      scatter      1,024 reads and 1,024 single-field writes, and
                                    one more write in each cycle the block waits
                                    for a full queue (one more read too, unless it
                                    was the block's last symbol)
bank ``k``             scatter      256 writes, every word once
(``u_bank_k``)
bank ``k``             chase        one read for each hop whose entry lies in
                                    bank ``k``
=====================  ===========  ===============================================

No macro is enabled in any other phase of its page, and none while the lane is
idle. Neither the page buffer nor the count tables are read during the load,
and data beats 128 to 255 leave the count tables alone.

The chase makes 1,024 hops in each block, one read each. A bank is read only in
a cycle in which one of the chaser's two slots issues to it, and by one slot at
most. The hops of block ``b`` read the entries along its walk. The first is entry
``1024*b`` plus the block's origin, and each next one is the successor index ``T``
of the entry before. The bank of each hop, and so every bank's count of reads,
follows from the page and its origins alone. For example, a zero page with origins 0, 12, 8 and 4 reads bank
0 in all 4,096 hops. A bank is never written and read in the same page phase,
because the scatter of a page starts only after the chase before it has ended.

While ``scan_en`` is high, no macro of the lane is enabled. Each memory wrapper
ANDs its enables with ``~scan_en``, so this holds for reads and writes alike and
in every phase.

Reset at the lane
-----------------

``rst_core_n`` at the lane is already synchronous and stays low for at least 16
cycles. The lane drives ``pg_ready``, ``ow_valid``, ``ow_last`` and ``lane_busy`` low
from the second cycle of its reset until the reset ends, and ignores ``pg_`` and
``ow_free`` during it. The top leaves reset in the same cycle as the lanes and
sends no page beat during the reset.

A unit that was busy when the reset came can still make its accesses of the
first cycle of the reset, so any macro of the lane may be enabled then. From
the second cycle of the reset until it ends, no macro is enabled. After the
reset, the first accesses are those of the first data beat (the page-buffer
write and the clear of count-table word 0).
