#!/usr/bin/env python3
"""Reference model of the Fluorite-IBWT engine and a cycle estimate of its lane schedule."""

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

BLOCK_BYTES = 1024
BLOCKS = 4
PAGE_BYTES = BLOCK_BYTES * BLOCKS
BEAT_BYTES = 16
DATA_BEATS = PAGE_BYTES // BEAT_BYTES
PAGE_BEATS = DATA_BEATS + 1
BANKS = 16
BANK_WORDS = 256
COUNT_WORDS = 128
SYMBOLS = 256

DEPTHS = (2, 3, 4, 5, 6)


# Forward transform

def forward_block(block):
    """Sort the rotations of one block and return (last column, origin)."""
    size = len(block)
    doubled = bytes(block) * 2
    rows = sorted(range(size), key=lambda start: doubled[start:start + size])
    last = bytes(doubled[start + size - 1] for start in rows)
    return last, rows.index(0)


def forward_page(data):
    """Transform a 4 KiB page as four independent blocks."""
    assert len(data) == PAGE_BYTES
    last = bytearray()
    origins = []
    for block in range(BLOCKS):
        column, origin = forward_block(data[block * BLOCK_BYTES:(block + 1) * BLOCK_BYTES])
        last += column
        origins.append(origin)
    return bytes(last), origins


# Beats and hex files

def header_beat(origins):
    return sum((origin & 0xFFFF) << (16 * block) for block, origin in enumerate(origins))


def header_origins(beat):
    return [(beat >> (16 * block)) & 0xFFFF for block in range(BLOCKS)]


def bytes_to_beats(data):
    return [int.from_bytes(data[n:n + BEAT_BYTES], "little") for n in range(0, len(data), BEAT_BYTES)]


def beats_to_bytes(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def page_beats(last, origins):
    return [header_beat(origins)] + bytes_to_beats(last)


def read_hex(path):
    """Read 128-bit beats, one per line, skipping // comments and blank lines."""
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                beats.append(int(text, 16))
    return beats


def format_hex(beats, comment):
    lines = ["// " + comment]
    lines += ["%032x" % beat for beat in beats]
    return "\n".join(lines) + "\n"


def split_pages(beats, beats_per_page=PAGE_BEATS):
    if len(beats) % beats_per_page:
        raise ValueError("%d beats is not a whole number of pages" % len(beats))
    return [beats[n:n + beats_per_page] for n in range(0, len(beats), beats_per_page)]


# Bank map

def bank_of(index):
    return ((index & 0xF) + 4 * ((index >> 10) & 0x3)) % BANKS


def address_of(index):
    return (index >> 4) & 0xFF


# Lane inverse, step by step

@dataclass
class LanePage:
    origins_raw: list
    last: bytes
    count_tables: list = field(default_factory=list)
    bucket_tables: list = field(default_factory=list)
    push_order: list = field(default_factory=list)
    banks: list = field(default_factory=list)
    output: bytes = b""

    @property
    def origins(self):
        return [origin & 0x3FF for origin in self.origins_raw]

    @property
    def header_error(self):
        return any(origin > 0x3FF for origin in self.origins_raw)


def count_field(word, symbol):
    return (word >> (32 * (symbol & 1))) & 0xFFFFFFFF


def set_count_field(word, symbol, value):
    shift = 32 * (symbol & 1)
    return (word & ~(0xFFFFFFFF << shift)) | ((value & 0xFFFFFFFF) << shift)


def count_blocks(last):
    """Count tables after the count phase: word a holds symbol 2a in bits 31:0 and 2a+1 in bits 63:32."""
    tables = []
    for block in range(BLOCKS):
        table = [0] * COUNT_WORDS
        for symbol in last[block * BLOCK_BYTES:(block + 1) * BLOCK_BYTES]:
            word = table[symbol >> 1]
            table[symbol >> 1] = set_count_field(word, symbol, count_field(word, symbol) + 1)
        tables.append(table)
    return tables


def prefix_blocks(count_tables):
    """Rewrite every field as its bucket start, 1024*b plus the running sum."""
    buckets = []
    for block, table in enumerate(count_tables):
        running = BLOCK_BYTES * block
        rewritten = []
        for word in table:
            low = count_field(word, 0)
            high = count_field(word, 1)
            rewritten.append(running | ((running + low) << 32))
            running += low + high
        buckets.append(rewritten)
    return buckets


def scatter_blocks(last, bucket_tables):
    """Scatter in ascending i for each block and return (banks, push order per block).

    A bank word holds F in bits 7:0 and T in bits 19:8. The push order lists the
    successor index j of each push, which is all the cycle estimate needs.
    """
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    written = [[False] * BANK_WORDS for _ in range(BANKS)]
    push_order = []
    for block in range(BLOCKS):
        table = list(bucket_tables[block])
        pushes = []
        for position in range(BLOCK_BYTES):
            index = BLOCK_BYTES * block + position
            symbol = last[index]
            word = table[symbol >> 1]
            entry = count_field(word, symbol)
            table[symbol >> 1] = set_count_field(word, symbol, entry + 1)
            bank = bank_of(entry)
            address = address_of(entry)
            if written[bank][address]:
                raise AssertionError("entry %d written twice" % entry)
            written[bank][address] = True
            banks[bank][address] = symbol | (index << 8)
            pushes.append(entry)
        push_order.append(pushes)
    return banks, push_order


def read_entry(banks, index):
    word = banks[bank_of(index)][address_of(index)]
    return word & 0xFF, (word >> 8) & 0xFFF


def walk_blocks(banks, origins):
    output = bytearray()
    for block in range(BLOCKS):
        pointer = BLOCK_BYTES * block + origins[block]
        for _ in range(BLOCK_BYTES):
            symbol, pointer = read_entry(banks, pointer)
            output.append(symbol)
    return bytes(output)


def invert_page(beats):
    """Run one 257-beat page through the lane steps.

    Every table of the returned LanePage holds the same numbers as the lane
    memory it stands for, so a testbench can compare any of them.
    """
    if len(beats) != PAGE_BEATS:
        raise ValueError("a page is %d beats, got %d" % (PAGE_BEATS, len(beats)))
    page = LanePage(header_origins(beats[0]), beats_to_bytes(beats[1:]))
    page.count_tables = count_blocks(page.last)
    page.bucket_tables = prefix_blocks(page.count_tables)
    page.banks, page.push_order = scatter_blocks(page.last, page.bucket_tables)
    page.output = walk_blocks(page.banks, page.origins)
    return page


def output_words(output):
    """Output words as the packer writes them: (ow_addr, ow_data) in page byte order."""
    return list(enumerate(bytes_to_beats(output)))


# Special pages

def zero_page():
    last, origins = forward_page(bytes(PAGE_BYTES))
    return page_beats(last, origins)


def identical_block_page(block_data):
    """Four copies of one block, so all four origins are equal too."""
    return page_beats(*forward_page(bytes(block_data) * BLOCKS))


def random_page(generator):
    data = bytes(generator.randrange(SYMBOLS) for _ in range(PAGE_BYTES))
    return page_beats(*forward_page(data))


def collision_block(block):
    """Last column of block b of the collision page.

    Every bank holds exactly 64 entries of each block, so no page can keep the
    scatter on one bank for long. The most a page can do is to send all four
    blocks to the same bank at every step, and this one does that for all 1,024
    steps.

    Symbols 1 to 63 appear 16 times each. Symbol 0 appears (-4*b mod 16) times
    and symbol 255 fills the rest, so the buckets of symbols 1 to 63 all start
    at -4*b (mod 16) and the k-th copy of any of them lands at
    j[3:0] = k - 4*b (mod 16), which the skew of 4*b maps to bank k. The column
    is 16 rounds of 64 steps. Round k holds the k-th copy of every symbol from 1
    to 63 and then the one copy of 0 or 255 whose slot is also in bank k.

    A swap of two different neighbours in the column keeps the bucket slot of
    every push and only moves two pushes by one step. We swap neighbours inside
    rounds until the successor permutation is a single cycle, so the column is
    the true transform of a 1,024-byte block.

    The blocks do not stay in step in the scatter, though. The block that
    finishes a round first meets an empty queue on the next bank and runs alone
    for a while, so its lead grows at every round boundary. After about four
    rounds each block is in a round of its own, on a bank of its own, and the
    rest of the scatter runs at nearly full rate. Giving each block its own
    bank offset (through the count of symbol 0) did not lengthen the scatter by
    more than about 5% at any depth, so we keep the blocks in step.
    """
    filler_low = (-4 * block) % 16
    column = []
    for bank in range(BANKS):
        column += list(range(1, 64))
        column.append(255 if bank < 16 - filler_low else 0)

    # Each swap of two different neighbours in two different cycles composes
    # the successor map with a transposition, which joins the two cycles.
    while True:
        cycle_of = cycle_labels(column)
        if max(cycle_of) == 0:
            return bytes(column)
        candidates = [position for position in range(len(column) - 1)
                      if column[position] != column[position + 1]
                      and cycle_of[position] != cycle_of[position + 1]]
        inside = [position for position in candidates if position % 64 != 63]
        position = (inside or candidates)[0]
        column[position], column[position + 1] = column[position + 1], column[position]


def cycle_labels(column):
    """Label every position of a last column with the cycle of its LF map."""
    size = len(column)
    starts = [0] * SYMBOLS
    running = 0
    for symbol in range(SYMBOLS):
        starts[symbol] = running
        running += column.count(symbol)
    seen = [0] * SYMBOLS
    mapping = []
    for symbol in column:
        mapping.append(starts[symbol] + seen[symbol])
        seen[symbol] += 1
    labels = [-1] * size
    label = 0
    for start in range(size):
        if labels[start] < 0:
            position = start
            while labels[position] < 0:
                labels[position] = label
                position = mapping[position]
            label += 1
    return labels


def collision_page():
    last = b"".join(collision_block(block) for block in range(BLOCKS))
    return page_beats(last, [0, 0, 0, 0])


# Cycle estimate of one lane

# Fixed latencies in cycles. These are our assumptions for the RTL, and only
# the scatter and chase loops below are simulated cycle by cycle.
PORT_CROSSING = 2        # top flop and lane pin flop
CREDIT_RETURN = 3        # pg_ready flop plus the crossing
COUNT_PIPELINE = 4       # page word read, table read, add, masked write
PREFIX_PIPELINE = 3
SCATTER_FILL = 3         # page word read, bucket read, increment
CHASE_FILL = 1           # origins into the start registers
HOP_CYCLES = 3
CHASE_TAIL = 1           # last packer word onto ow_
STREAM_START = 5         # ow_last crossing, buffer read, skid register
FREE_RETURN = 3          # ow_free flop plus the crossing


def scatter_cycles(push_order, depth):
    """Cycles from scatter start until the last bank write has landed, and the refused pushes."""
    push_banks = [[bank_of(index) for index in pushes] for pushes in push_order]
    position = [0] * BLOCKS
    occupancy = [0] * BANKS
    refused = 0
    cycle = 0
    last_write = -1
    while any(count < BLOCK_BYTES for count in position) or any(occupancy):
        # A queue counts its free entries at the start of the cycle, so the
        # entry written out in this cycle is free only in the next one.
        free = [depth - count for count in occupancy]
        arrived = [0] * BANKS
        for turn in range(BLOCKS):
            block = (cycle + turn) % BLOCKS
            if position[block] == BLOCK_BYTES:
                continue
            bank = push_banks[block][position[block]]
            if free[bank]:
                free[bank] -= 1
                arrived[bank] += 1
                position[block] += 1
            else:
                refused += 1

        for bank in range(BANKS):
            if occupancy[bank]:
                occupancy[bank] -= 1
                last_write = cycle
            occupancy[bank] += arrived[bank]
        cycle += 1
    return SCATTER_FILL + last_write + 1, refused


def chase_cycles(banks, origins):
    """Cycles from chase start to the last word on ow_, and the issues lost to bank conflicts."""
    pointer = [BLOCK_BYTES * block + origins[block] for block in range(BLOCKS)]
    hops = [0] * BLOCKS
    ready_at = [0] * BLOCKS
    next_first = 0
    conflicts = 0
    cycle = 0
    last_issue = 0
    while any(count < BLOCK_BYTES for count in hops):
        taken_bank = None
        granted = []
        for turn in range(BLOCKS):
            thread = (next_first + turn) % BLOCKS
            if hops[thread] == BLOCK_BYTES or ready_at[thread] > cycle:
                continue
            if len(granted) == 2:
                break
            bank = bank_of(pointer[thread])
            if bank == taken_bank:
                conflicts += 1
                continue
            taken_bank = bank
            granted.append(thread)

        for thread in granted:
            pointer[thread] = read_entry(banks, pointer[thread])[1]
            hops[thread] += 1
            ready_at[thread] = cycle + HOP_CYCLES
            last_issue = cycle
        if granted:
            next_first = (granted[-1] + 1) % BLOCKS
        cycle += 1
    return CHASE_FILL + last_issue + HOP_CYCLES + CHASE_TAIL, conflicts


@dataclass
class PageCost:
    scatter: int
    refused: int
    chase: int
    conflicts: int


def page_costs(pages, depth):
    costs = []
    for beats in pages:
        page = invert_page(beats)
        scatter, refused = scatter_cycles(page.push_order, depth)
        chase, conflicts = chase_cycles(page.banks, page.origins)
        costs.append(PageCost(scatter, refused, chase, conflicts))
    return costs


@dataclass
class PageTimes:
    lane: int
    header: int
    load_start: int
    scatter_start: int
    scatter_end: int
    chase_start: int
    chase_end: int
    stream_end: int


def run_engine(costs, lanes=4):
    """Schedule pages through the distributor, the lanes and the output streamer.

    The input offers a beat every cycle and out_tready stays high. Cycle 0 is the
    first header beat on in_. Returns one PageTimes per page, in arrival order.
    """
    credit_at = [0] * lanes
    lane_history = [[] for _ in range(lanes)]
    last_lane = lanes - 1
    input_free = 0
    times = []
    for cost in costs:
        # Distributor picks the next lane in rotation that holds a credit
        now = input_free
        while True:
            order = [(last_lane + 1 + turn) % lanes for turn in range(lanes)]
            holding = [lane for lane in order if credit_at[lane] <= now]
            if holding:
                lane = holding[0]
                break
            now = min(credit_at)
        header = now
        input_free = header + PAGE_BEATS
        last_lane = lane
        history = lane_history[lane]

        # Load, count and prefix
        load_start = header + PORT_CROSSING
        prefix_end = load_start + PAGE_BEATS + BLOCK_BYTES + COUNT_PIPELINE + COUNT_WORDS + PREFIX_PIPELINE

        # Scatter waits for the banks
        scatter_start = prefix_end
        if history:
            scatter_start = max(scatter_start, history[-1].chase_end)
        scatter_end = scatter_start + cost.scatter
        credit_at[lane] = scatter_end + CREDIT_RETURN

        # Chase waits for a free output buffer
        chase_start = scatter_end
        if len(history) >= 2:
            chase_start = max(chase_start, history[-2].stream_end + FREE_RETURN)
        chase_end = chase_start + cost.chase

        # Streamer sends pages in arrival order
        stream_start = chase_end + STREAM_START
        if times:
            stream_start = max(stream_start, times[-1].stream_end)
        stream_end = stream_start + DATA_BEATS

        record = PageTimes(lane, header, load_start, scatter_start, scatter_end,
                           chase_start, chase_end, stream_end)
        history.append(record)
        times.append(record)
    return times


@dataclass
class Estimate:
    kind: str
    depth: int
    scatter: float
    refused: float
    chase: float
    conflicts: float
    period: float
    latency: int
    steady_rate: float
    run_cycles: int
    run_rate: float


def estimate(kind, pages, depth):
    """Scatter, chase, lane period, latency and engine rate for 16 pages of one kind.

    Only the scatter queues and the chase slots are simulated cycle by cycle.
    The estimate leaves out the following:

    - Load, count and prefix take fixed times. Page-buffer reads of the count
      and the scatter never collide, and the count bypass never stalls.
    - A refused push retries in the next cycle with no further bubble, and the
      bucket update never stalls for any other reason.
    - The packer and ow_ never stall, out_tready stays high and the input
      offers a beat every cycle.
    - The port crossings, credit and ow_free returns and the streamer start
      use the fixed latencies above, which are guesses until the RTL exists.
    - Clock-gate wake-up, resets and register accesses are not modeled.

    The lane period comes from the second half of a 16-page run into one lane.
    The latency runs from the header at the lane pins to ow_last, for a page
    that finds the lane idle.
    """
    costs = page_costs(pages, depth)

    # Lane period from one lane fed without gaps
    single = run_engine(costs, lanes=1)
    ends = [record.chase_end for record in single]
    period = (ends[-1] - ends[len(ends) // 2]) / (len(ends) - 1 - len(ends) // 2)

    # Latency of the first page into an idle lane
    latency = single[0].chase_end - single[0].load_start

    # Four lanes in rotation
    engine = run_engine(costs, lanes=4)
    run_cycles = engine[-1].stream_end
    count = len(costs)
    return Estimate(
        kind=kind,
        depth=depth,
        scatter=sum(cost.scatter for cost in costs) / count,
        refused=sum(cost.refused for cost in costs) / count,
        chase=sum(cost.chase for cost in costs) / count,
        conflicts=sum(cost.conflicts for cost in costs) / count,
        period=period,
        latency=latency,
        steady_rate=4 * PAGE_BYTES / period,
        run_cycles=run_cycles,
        run_rate=count * PAGE_BYTES / run_cycles,
    )


def page_sets(text_pages, seed=2024, count=16):
    """The five page kinds of the estimate, 16 pages each."""
    generator = random.Random(seed)
    identical = []
    for beats in text_pages[:count]:
        page = invert_page(beats)
        identical.append(identical_block_page(page.output[:BLOCK_BYTES]))
    return {
        "text": text_pages[:count],
        "random": [random_page(generator) for _ in range(count)],
        "zero": [zero_page()] * count,
        "identical": identical,
        "collision": [collision_page()] * count,
    }


def estimate_table(text_pages, depths=DEPTHS):
    sets = page_sets(text_pages)
    rows = []
    for kind, pages in sets.items():
        for depth in depths:
            rows.append(estimate(kind, pages, depth))
    return rows


def format_table(rows):
    heading = ("kind", "depth", "scatter", "refused", "chase", "conflicts",
               "period", "latency", "B/cycle 4 lanes", "16-page run", "B/1000 cycles")
    lines = ["| " + " | ".join(heading) + " |", "|" + "---|" * len(heading)]
    for row in rows:
        cells = (row.kind, str(row.depth), "%.0f" % row.scatter, "%.0f" % row.refused,
                 "%.0f" % row.chase, "%.0f" % row.conflicts, "%.0f" % row.period,
                 str(row.latency), "%.2f" % row.steady_rate, str(row.run_cycles),
                 "%.0f" % (1000 * row.run_rate))
        lines.append("| " + " | ".join(cells) + " |")
    return "\n".join(lines)


# Registers

SHORT_PAGE = 0x1
LONG_PAGE = 0x2
HEADER_ERROR = 0x4

WORD_CTRL = 0
WORD_STATUS = 1
WORD_ERROR = 2
WORD_PAGES_IN = 3
WORD_PAGES_OUT = 4
WORD_ERROR_PAGES = 5
WORD_FIRST_ERROR = 6

COUNTER_MASK = 0xFFFFFFFF

# Register map of each revision, named as in the design descriptions
REGISTER_MAPS = {
    "820": "base",
    "850": "base",
    "1000": "base",
    "850_eco1": "eco1",
    "1000_eco1": "eco1",
    "850_eco2": "eco2",
}


class Registers:
    """Register reads as the host sees them, one clk_core edge at a time.

    STATUS follows the datapath, which this model does not time, so a read of
    it returns the status attribute as the caller sets it. In the ECO 2 map a
    flagged push stops the input side by clearing ENGINE_EN, and the input
    takes a header only while ENGINE_EN reads 1.
    """

    def __init__(self, revision="820"):
        if revision not in REGISTER_MAPS:
            raise ValueError("no revision %r, expected one of %s" % (revision, ", ".join(REGISTER_MAPS)))
        self.revision = revision
        self.register_map = REGISTER_MAPS[revision]
        self.status = 0
        self.core_reset()

    def core_reset(self):
        self.engine_en = 1
        self.lane_en = 0xF
        self.error = 0
        self.pages_in = 0
        self.pages_out = 0
        self.error_pages = 0
        self.first_error = 0
        self.stop_on_error = 0
        # A reset lasts long enough for the delayed bit to take its cleared value.
        self.stop_armed = 0

    def value(self, address):
        """The word at a byte address, as a read at this edge returns it."""
        values = {
            WORD_CTRL: (self.lane_en << 4) | (self.stop_on_error << 1) | self.engine_en,
            WORD_STATUS: self.status,
            WORD_ERROR: self.error,
            WORD_PAGES_IN: self.pages_in,
            WORD_PAGES_OUT: self.pages_out,
            WORD_ERROR_PAGES: self.error_pages,
        }
        if self.register_map in ("eco1", "eco2"):
            values[WORD_FIRST_ERROR] = self.first_error
        return values.get((address >> 2) & 0x3F, 0)

    def edge(self, push=None, pop=False, read=None, write=None):
        """Advance one clk_core edge and return the value read, or None.

        push is the ERROR flags of a page whose order entry is pushed at this
        edge (0 for a good page), and pop is true when a page's last beat is
        taken on out_. The edge performs at most one access, a read of a byte
        address or a write of an (address, data) pair. A flagged push stops the
        block if STOP_ON_ERROR was set at the edge before, whatever this edge
        writes to CTRL.
        """
        if read is not None and write is not None:
            raise ValueError("the port performs one access an edge")
        result = None if read is None else self.value(read)

        armed = self.stop_armed
        self.stop_armed = self.stop_on_error

        clear = 0
        if write is not None:
            address, data = write
            word = (address >> 2) & 0x3F
            if word == WORD_CTRL:
                self.engine_en = data & 0x1
                self.lane_en = (data >> 4) & 0xF
                if self.register_map == "eco2":
                    self.stop_on_error = (data >> 1) & 0x1
            elif word == WORD_ERROR:
                clear = data & 0x7

        held = self.error & ~clear
        flags = 0
        if push is not None:
            flags = push & 0x7
            if flags and not held:
                self.first_error = self.pages_in
            self.pages_in = (self.pages_in + 1) & COUNTER_MASK
            if flags:
                self.error_pages = (self.error_pages + 1) & COUNTER_MASK
            if flags and armed:
                self.engine_en = 0
        self.error = held | flags

        if pop:
            self.pages_out = (self.pages_out + 1) & COUNTER_MASK
        return result


# Command line

def command_invert(arguments):
    pages = split_pages(read_hex(arguments.pages))
    beats = []
    for number, page_in in enumerate(pages):
        page = invert_page(page_in)
        if page.header_error:
            print("page %d: header error, origins %s" % (number, page.origins_raw), file=sys.stderr)
        beats += bytes_to_beats(page.output)
    text = format_hex(beats, "Output beats of %s from model/ibwt_model.py." % arguments.pages)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


def command_check(arguments):
    pages = split_pages(read_hex(arguments.pages))
    expected = split_pages(read_hex(arguments.expected), DATA_BEATS)
    if len(pages) != len(expected):
        print("%d input pages but %d expected pages" % (len(pages), len(expected)))
        return 1
    failures = 0
    for number, (page_in, page_out) in enumerate(zip(pages, expected)):
        if bytes_to_beats(invert_page(page_in).output) != page_out:
            print("page %d: output differs" % number)
            failures += 1
    print("%d pages checked, %d differ" % (len(pages), failures))
    return 1 if failures else 0


def command_tables(arguments):
    pages = split_pages(read_hex(arguments.pages))
    page = invert_page(pages[arguments.page])
    print("// origins %s" % page.origins_raw)
    for block in range(BLOCKS):
        print("// count table %d, then bucket starts" % block)
        print(" ".join("%016x" % word for word in page.count_tables[block]))
        print(" ".join("%016x" % word for word in page.bucket_tables[block]))
    for bank in range(BANKS):
        print("// bank %d" % bank)
        print(" ".join("%08x" % word for word in page.banks[bank]))
    return 0


def command_estimate(arguments):
    text_pages = split_pages(read_hex(arguments.pages))
    depths = arguments.depth or DEPTHS
    print(format_table(estimate_table(text_pages, depths)))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    invert = commands.add_parser("invert", help="write the output beats of a page file")
    invert.add_argument("pages")
    invert.add_argument("-o", "--output")
    invert.set_defaults(run=command_invert)

    check = commands.add_parser("check", help="compare a page file with its expected output")
    check.add_argument("pages")
    check.add_argument("expected")
    check.set_defaults(run=command_check)

    tables = commands.add_parser("tables", help="print count, bucket and bank words of one page")
    tables.add_argument("pages")
    tables.add_argument("--page", type=int, default=0)
    tables.set_defaults(run=command_tables)

    cycles = commands.add_parser("estimate", help="print the lane cycle estimate")
    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    cycles.add_argument("--pages", default=os.path.join(cases, "text_pages.hex"))
    cycles.add_argument("--depth", type=int, action="append", choices=DEPTHS)
    cycles.set_defaults(run=command_estimate)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
