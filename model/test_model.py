#!/usr/bin/env python3
"""Self-tests of the reference model and the generated cases."""

import os
import random
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import ibwt_model as model
import make_cases

CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")


def textbook_inverse(last, origin):
    """Inverse through the LF map, written without banks or page indices."""
    starts = {}
    running = 0
    for symbol in sorted(set(last)):
        starts[symbol] = running
        running += last.count(symbol)
    seen = {}
    lf_map = []
    for symbol in last:
        lf_map.append(starts[symbol] + seen.get(symbol, 0))
        seen[symbol] = seen.get(symbol, 0) + 1
    output = bytearray(len(last))
    row = origin
    for position in range(len(last) - 1, -1, -1):
        output[position] = last[row]
        row = lf_map[row]
    return bytes(output)


def sample_pages():
    generator = random.Random(7)
    text = make_cases.english_text(model.PAGE_BYTES, seed=99)
    return {
        "text": text,
        "random": bytes(generator.randrange(256) for _ in range(model.PAGE_BYTES)),
        "zero": bytes(model.PAGE_BYTES),
        "periodic": b"abc" * 1365 + b"a",
        "ascending": bytes(range(256)) * 16,
        "identical": text[:model.BLOCK_BYTES] * 4,
        "two symbols": bytes(generator.choice(b"AB") for _ in range(model.PAGE_BYTES)),
    }


# Transform and inverse

def test_inverse_undoes_forward():
    for name, data in sample_pages().items():
        beats = model.page_beats(*model.forward_page(data))
        page = model.invert_page(beats)
        assert page.output == data, "%s page does not come back" % name
        assert not page.header_error


def test_forward_matches_textbook_inverse():
    for name, data in sample_pages().items():
        for block in range(model.BLOCKS):
            piece = data[block * model.BLOCK_BYTES:(block + 1) * model.BLOCK_BYTES]
            last, origin = model.forward_block(piece)
            assert textbook_inverse(last, origin) == piece, "%s block %d" % (name, block)


def test_wrong_origins_change_output():
    data = sample_pages()["text"]
    last, origins = model.forward_page(data)
    swapped = [origins[1], origins[0]] + origins[2:]
    assert model.invert_page(model.page_beats(last, swapped)).output != data


def test_large_origin_uses_low_bits():
    data = sample_pages()["text"]
    last, origins = model.forward_page(data)
    raised = [origins[0] | 0x8400] + origins[1:]
    page = model.invert_page(model.page_beats(last, raised))
    assert page.header_error
    assert page.origins == origins
    assert page.output == data


# Tables and bank map

def test_bank_map_is_one_to_one():
    slots = {}
    for index in range(model.PAGE_BYTES):
        key = (model.bank_of(index), model.address_of(index))
        assert key not in slots, "entries %d and %d share a bank word" % (slots[key], index)
        slots[key] = index
    for bank in range(model.BANKS):
        for block in range(model.BLOCKS):
            share = [index for index in range(block * 1024, (block + 1) * 1024)
                     if model.bank_of(index) == bank]
            assert len(share) == 64


def test_bank_map_examples():
    # entry 0x7A5: block 1, j[3:0] = 5, address 0x7A
    assert model.bank_of(0x7A5) == 9
    assert model.address_of(0x7A5) == 0x7A
    assert model.bank_of(0xC0F) == 11
    assert model.bank_of(0xFFF) == 11
    assert model.address_of(0xFFF) == 0xFF


def test_count_and_bucket_words():
    last = bytes([1] * 1000 + [0] * 24) + bytes(1024) + bytes([255] * 1024) + bytes([2, 3] * 512)
    page = model.invert_page(model.page_beats(last, [0, 0, 0, 0]))
    assert page.count_tables[0][0] == (1000 << 32) | 24
    assert page.count_tables[1][0] == 1024
    assert page.count_tables[2][127] == 1024 << 32
    assert page.count_tables[3][1] == (512 << 32) | 512
    assert page.bucket_tables[0][0] == (24 << 32) | 0
    assert page.bucket_tables[0][1] == (1024 << 32) | 1024
    assert page.bucket_tables[2][127] == (2048 << 32) | 2048
    assert page.bucket_tables[3][1] == (3584 << 32) | 3072
    # Absent symbols of block 3 start at 4096, which the lane never reads
    assert page.bucket_tables[3][127] == (4096 << 32) | 4096


def test_bank_words():
    data = sample_pages()["random"]
    page = model.invert_page(model.page_beats(*model.forward_page(data)))
    for block in range(model.BLOCKS):
        successors = set()
        for position in range(1024):
            index = 1024 * block + position
            word = page.banks[model.bank_of(index)][model.address_of(index)]
            assert word >> 20 == 0
            successors.add((word >> 8) & 0xFFF)
        assert successors == set(range(1024 * block, 1024 * (block + 1)))


def test_output_word_order():
    data = sample_pages()["text"]
    words = dict(model.output_words(data))
    for block in range(model.BLOCKS):
        for position in (0, 15, 16, 517, 1023):
            address = 64 * block + position // 16
            byte = (words[address] >> (8 * (position % 16))) & 0xFF
            assert byte == data[1024 * block + position]


def test_header_beat_layout():
    beat = model.header_beat([0x3FF, 1, 0x200, 0x123])
    assert beat == 0x0123_0200_0001_03FF
    assert model.header_origins(beat) == [0x3FF, 1, 0x200, 0x123]


# Special pages

def test_collision_page_shares_one_bank():
    page = model.invert_page(model.collision_page())
    for step in range(1024):
        banks = {model.bank_of(page.push_order[block][step]) for block in range(model.BLOCKS)}
        assert len(banks) == 1, "step %d uses banks %s" % (step, banks)
    for block in range(model.BLOCKS):
        piece = page.output[1024 * block:1024 * (block + 1)]
        assert model.forward_block(piece) == (page.last[1024 * block:1024 * (block + 1)], 0)


def test_zero_page_keeps_blocks_apart():
    page = model.invert_page(model.zero_page())
    for step in range(1024):
        banks = {model.bank_of(page.push_order[block][step]) for block in range(model.BLOCKS)}
        assert len(banks) == 4
    assert page.origins == [0, 0, 0, 0]


# Cycle estimate

def test_ideal_pages_take_ideal_cycles():
    ideal_scatter = model.SCATTER_FILL + 1024 + 1
    # Two slots serve four threads, so threads 2 and 3 start a cycle late
    ideal_chase = model.CHASE_FILL + 1 + 3072 + model.CHASE_TAIL
    for beats in (model.zero_page(), model.identical_block_page(sample_pages()["text"][:1024])):
        page = model.invert_page(beats)
        for depth in model.DEPTHS:
            assert model.scatter_cycles(page.push_order, depth) == (ideal_scatter, 0)
        assert model.chase_cycles(page.banks, page.origins) == (ideal_chase, 0)


def test_collision_page_finishes_at_every_depth():
    page = model.invert_page(model.collision_page())
    for depth in model.DEPTHS:
        cycles, refused = model.scatter_cycles(page.push_order, depth)
        assert 1500 < cycles < 4200, "depth %d took %d cycles" % (depth, cycles)
        assert refused > 2000


def test_chase_is_never_below_ideal():
    data = sample_pages()["random"]
    page = model.invert_page(model.page_beats(*model.forward_page(data)))
    cycles, conflicts = model.chase_cycles(page.banks, page.origins)
    assert cycles >= model.CHASE_FILL + 3072 + model.CHASE_TAIL
    assert conflicts > 0


def test_engine_schedule_orders_pages():
    costs = [model.PageCost(1029, 0, 3094, 0)] * 16
    times = model.run_engine(costs, lanes=4)
    assert [record.lane for record in times] == [number % 4 for number in range(16)]
    for before, after in zip(times, times[1:]):
        assert after.header >= before.header + model.PAGE_BEATS
        assert after.stream_end >= before.stream_end + model.DATA_BEATS
    for lane in range(4):
        own = [record for record in times if record.lane == lane]
        for before, after in zip(own, own[1:]):
            assert after.scatter_start >= before.chase_end
            assert after.header >= before.scatter_end


# Registers

FIRST_ERROR = 0x18


def push_pages(registers, flags):
    for page_flags in flags:
        registers.edge(push=page_flags)


def test_first_error_takes_first_flagged_page():
    for revision in ("850_eco1", "1000_eco1"):
        registers = model.Registers(revision)
        push_pages(registers, [0, 0, model.SHORT_PAGE, 0, model.LONG_PAGE])
        assert registers.edge(read=FIRST_ERROR) == 2
        assert registers.edge(read=0x14) == 2
        assert registers.edge(read=0x08) == model.SHORT_PAGE | model.LONG_PAGE


def test_first_error_after_error_clears():
    registers = model.Registers("850_eco1")
    push_pages(registers, [0, 0, model.SHORT_PAGE, 0, model.SHORT_PAGE])
    registers.edge(write=(0x08, 0x7))
    push_pages(registers, [0, model.HEADER_ERROR])
    assert registers.edge(read=FIRST_ERROR) == 6

    # Clearing only some bits keeps the capture
    registers.edge(push=model.LONG_PAGE)
    registers.edge(write=(0x08, model.HEADER_ERROR))
    registers.edge(push=model.SHORT_PAGE)
    assert registers.edge(read=FIRST_ERROR) == 6
    assert registers.edge(read=0x08) == model.LONG_PAGE | model.SHORT_PAGE


def test_first_error_flagged_push_meets_access():
    # Write that clears the last set bit
    registers = model.Registers("1000_eco1")
    push_pages(registers, [model.SHORT_PAGE, 0, 0])
    registers.edge(push=model.HEADER_ERROR, write=(0x08, model.SHORT_PAGE))
    assert registers.edge(read=FIRST_ERROR) == 3
    assert registers.edge(read=0x08) == model.HEADER_ERROR

    # Write that leaves a bit set
    registers = model.Registers("1000_eco1")
    push_pages(registers, [model.SHORT_PAGE | model.HEADER_ERROR, 0, 0])
    registers.edge(push=model.LONG_PAGE, write=(0x08, model.SHORT_PAGE))
    assert registers.edge(read=FIRST_ERROR) == 0
    assert registers.edge(read=0x08) == model.HEADER_ERROR | model.LONG_PAGE

    # Read of FIRST_ERROR
    registers = model.Registers("1000_eco1")
    push_pages(registers, [0, 0, 0, 0])
    assert registers.edge(push=model.SHORT_PAGE, read=FIRST_ERROR) == 0
    assert registers.edge(read=FIRST_ERROR) == 4


def test_first_error_resets_and_ignores_writes():
    registers = model.Registers("850_eco1")
    push_pages(registers, [0, model.HEADER_ERROR])
    registers.edge(write=(FIRST_ERROR, 0x1234))
    assert registers.edge(read=FIRST_ERROR) == 1
    assert registers.edge(read=FIRST_ERROR | 0x3) == 1
    registers.core_reset()
    assert registers.edge(read=FIRST_ERROR) == 0
    registers.edge(push=model.SHORT_PAGE)
    assert registers.edge(read=FIRST_ERROR) == 0


def test_first_error_wraps_with_pages_in():
    registers = model.Registers("1000_eco1")
    registers.pages_in = 0xFFFFFFFF
    registers.edge(push=model.LONG_PAGE)
    assert registers.edge(read=FIRST_ERROR) == 0xFFFFFFFF
    assert registers.edge(read=0x0C) == 0
    registers.edge(write=(0x08, 0x7))
    registers.edge(push=model.LONG_PAGE)
    assert registers.edge(read=FIRST_ERROR) == 0


def test_release_1_1_reads_zero_above_error_pages():
    for revision in ("820", "850", "1000"):
        registers = model.Registers(revision)
        push_pages(registers, [0, model.SHORT_PAGE, model.HEADER_ERROR])
        registers.edge(write=(FIRST_ERROR, 0x5))
        for address in range(0x18, 0x100, 4):
            assert registers.edge(read=address) == 0, "%s reads %#x" % (revision, address)
        assert registers.edge(read=0x14) == 2
    eco = model.Registers("850_eco1")
    push_pages(eco, [0, model.SHORT_PAGE])
    for address in range(0x1C, 0x100, 4):
        assert eco.edge(read=address) == 0


def test_default_register_map_is_the_base():
    assert model.Registers().register_map == "base"
    try:
        model.Registers("eco1")
    except ValueError:
        pass
    else:
        raise AssertionError("a register map name was taken as a revision")


def test_registers_before_eco1():
    registers = model.Registers()
    assert registers.edge(read=0x00) == 0xF1
    registers.edge(write=(0x01, 0x21))
    assert registers.edge(read=0x00) == 0x21

    # A set and a clear of ERROR meet
    registers.edge(push=model.SHORT_PAGE)
    registers.edge(push=model.SHORT_PAGE, write=(0x08, model.SHORT_PAGE))
    assert registers.edge(read=0x08) == model.SHORT_PAGE
    registers.edge(push=model.HEADER_ERROR, write=(0x08, model.SHORT_PAGE))
    assert registers.edge(read=0x08) == model.HEADER_ERROR

    # Push and pop in one edge, counter read before the change
    assert registers.edge(push=0, pop=True, read=0x0C) == 3
    assert registers.edge(read=0x0C) == 4
    assert registers.edge(read=0x10) == 1
    assert registers.edge(read=0x14) == 3
    registers.edge(write=(0x0C, 0))
    assert registers.edge(read=0x0C) == 4


# STOP_ON_ERROR

CTRL = 0x00


def stopping_registers():
    registers = model.Registers("850_eco2")
    registers.edge(write=(CTRL, 0xF3))
    push_pages(registers, [0, 0])
    return registers


def test_stop_on_error_map_and_reset():
    registers = model.Registers("850_eco2")
    assert registers.edge(read=CTRL) == 0xF1
    registers.edge(write=(CTRL, 0xFFFFFFFF))
    assert registers.edge(read=CTRL) == 0xF3
    registers.edge(write=(CTRL, 0x5A5A5A5A))
    assert registers.edge(read=CTRL | 0x3) == 0x52
    registers.core_reset()
    assert registers.edge(read=CTRL) == 0xF1


def test_stop_on_error_shows_in_ctrl_alone():
    eco2 = model.Registers("850_eco2")
    eco1 = model.Registers("850_eco1")
    for registers in (eco2, eco1):
        registers.edge(write=(CTRL, 0x03))
        push_pages(registers, [0, 0, model.SHORT_PAGE, 0])
        registers.edge(pop=True)
        registers.status = 0x0002_0103
    assert eco2.edge(read=CTRL) == 0x02
    assert eco1.edge(read=CTRL) == 0x01
    for address in range(0x04, 0x100, 4):
        assert eco2.edge(read=address) == eco1.edge(read=address), "word %#x" % address


def test_flagged_page_stops_the_block():
    for flags in (model.SHORT_PAGE, model.LONG_PAGE, model.HEADER_ERROR):
        registers = stopping_registers()
        assert registers.edge(push=flags, read=CTRL) == 0xF3
        assert registers.edge(read=CTRL) == 0xF2
        assert registers.edge(read=0x08) == flags
        assert registers.edge(read=0x0C) == 3
        assert registers.edge(read=0x14) == 1
        assert registers.edge(read=FIRST_ERROR) == 2

        # Pages already taken still leave
        registers.edge(pop=True)
        assert registers.edge(read=0x10) == 1


def test_good_page_does_not_stop():
    registers = stopping_registers()
    registers.edge(push=0)
    assert registers.edge(read=CTRL) == 0xF3


def test_stop_beats_a_ctrl_write():
    cases = [(0xF3, 0xF2), (0x51, 0x50), (0xF2, 0xF2), (0x33, 0x32), (0x00, 0x00)]
    for written, expected in cases:
        registers = stopping_registers()
        registers.edge(push=model.LONG_PAGE, write=(CTRL, written))
        assert registers.edge(read=CTRL) == expected, "write of %#x" % written


def test_stop_takes_the_bit_before_the_push():
    # Set one edge before the push or in it: no stop, and the next flagged page stops
    for lead in (1, 0):
        registers = model.Registers("850_eco2")
        push_pages(registers, [0])
        registers.edge(write=(CTRL, 0xF3), push=model.SHORT_PAGE if lead == 0 else None)
        if lead:
            registers.edge(push=model.SHORT_PAGE)
        assert registers.edge(read=CTRL) == 0xF3
        registers.edge(push=model.HEADER_ERROR)
        assert registers.edge(read=CTRL) == 0xF2

    # Cleared one edge before the push or in it: the page still stops the block
    for lead in (1, 0):
        registers = stopping_registers()
        registers.edge(write=(CTRL, 0xF1), push=model.SHORT_PAGE if lead == 0 else None)
        if lead:
            registers.edge(push=model.SHORT_PAGE)
        assert registers.edge(read=CTRL) == 0xF0


def test_stop_and_enable_again():
    registers = stopping_registers()
    registers.edge(push=model.HEADER_ERROR)
    registers.edge(write=(CTRL, 0xF3))
    assert registers.edge(read=CTRL) == 0xF3
    registers.edge(push=0)
    assert registers.edge(read=CTRL) == 0xF3
    registers.edge(push=model.SHORT_PAGE)
    assert registers.edge(read=CTRL) == 0xF2

    # A write right after the push enables again
    registers.edge(write=(CTRL, 0xF3))
    registers.edge(push=model.LONG_PAGE)
    registers.edge(write=(CTRL, 0xF3))
    assert registers.edge(read=CTRL) == 0xF3


def test_stop_with_engine_already_off():
    registers = stopping_registers()
    registers.edge(write=(CTRL, 0xF2))
    registers.edge(push=model.SHORT_PAGE)
    assert registers.edge(read=CTRL) == 0xF2
    registers.edge(write=(CTRL, 0xF3))
    assert registers.edge(read=CTRL) == 0xF3


def test_core_reset_clears_stop_on_error():
    registers = stopping_registers()
    registers.core_reset()
    assert registers.edge(read=CTRL) == 0xF1
    registers.edge(push=model.HEADER_ERROR)
    assert registers.edge(read=CTRL) == 0xF1
    assert registers.edge(read=0x08) == model.HEADER_ERROR


def test_earlier_revisions_keep_no_bit_1():
    for revision in ("820", "850", "1000", "850_eco1", "1000_eco1"):
        registers = model.Registers(revision)
        registers.edge(write=(CTRL, 0xF3))
        push_pages(registers, [0, model.SHORT_PAGE])
        assert registers.edge(read=CTRL) == 0xF1, revision


# Generated cases

def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        make_cases.main(["--output", folder])
        for name in sorted(os.listdir(folder)):
            with open(os.path.join(folder, name)) as fresh, open(os.path.join(CASES, name)) as kept:
                assert fresh.read() == kept.read(), "tests/cases/%s is out of date" % name


def test_cases_layout():
    sizes = {"text_pages.hex": 16 * 257, "text_pages_expected.hex": 16 * 256,
             "special_pages.hex": 4 * 257, "special_pages_expected.hex": 4 * 256}
    for name, beats in sizes.items():
        with open(os.path.join(CASES, name)) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == "// " + make_cases.GENERATED
        assert len(lines) == beats + 1
        assert all(len(line) == 32 for line in lines[1:])


def test_expected_text_is_the_text():
    pages = model.split_pages(model.read_hex(os.path.join(CASES, "text_pages.hex")))
    expected = model.read_hex(os.path.join(CASES, "text_pages_expected.hex"))
    text = make_cases.english_text(16 * model.PAGE_BYTES)
    assert model.beats_to_bytes(expected) == text
    for number, beats in enumerate(pages):
        assert model.invert_page(beats).output == text[number * 4096:(number + 1) * 4096]


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except (Exception, SystemExit):
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
