#!/usr/bin/env python3
"""Counts the standard cells of one level by threshold flavour and holds the
SLVT share to a limit."""

import argparse
import gzip
import re
import sys
from collections import Counter

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR_ORDER = ["RVT", "LVT", "SLVT", "SRAM"]

# Taps, fillers and decaps carry no logic and are placed by the flow, so they
# are counted on their own and left out of the shares.
TAP_BASES = re.compile(r"^TAPCELL")
FILL_BASES = re.compile(r"^(FILLER|DECAP)")

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[\w]+|\"[^\"]*\"|\S")
VERILOG_DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specify", "endspecify",
    "integer", "genvar", "timeunit", "timeprecision",
}


class InputError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# Verilog netlists

def verilog_modules(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)

    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1].lstrip("\\")
        index += 2
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        index += 1

        instances = []
        statement = []
        depth = 0
        while index < len(tokens) and tokens[index] != "endmodule":
            token = tokens[index]
            index += 1
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            if token == ";" and depth == 0:
                if statement and statement[0] not in VERILOG_DECLARATIONS and len(statement) > 1:
                    instances.append(statement[0].lstrip("\\"))
                statement = []
            else:
                statement.append(token)
        index += 1
        modules[name] = instances
    return modules


def count_verilog(text, top, partitions):
    modules = verilog_modules(text)
    if not modules:
        raise InputError("no module found")

    if top is None:
        used = {cell for instances in modules.values() for cell in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise InputError(f"cannot tell the top module among {', '.join(sorted(roots)) or 'none'}, give --top")
        top = roots[0]
    if top not in modules:
        raise InputError(f"module {top} is not defined")

    cells = Counter()
    others = Counter()
    stack = [top]
    while stack:
        module = stack.pop()
        for cell in modules[module]:
            if cell in partitions:
                others[cell] += 1
            elif cell in modules and not CELL_NAME.match(cell):
                stack.append(cell)
            elif CELL_NAME.match(cell):
                cells[cell] += 1
            else:
                others[cell] += 1
    return top, cells, others


# DEF

def count_def(text, partitions):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if section is None:
        raise InputError("no COMPONENTS section")

    cells = Counter()
    others = Counter()
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        cell = fields[2]
        if CELL_NAME.match(cell) and cell not in partitions:
            cells[cell] += 1
        else:
            others[cell] += 1
    return design.group(1) if design else "?", cells, others


# Report

def classify(cells):
    flavours = Counter()
    taps = 0
    fills = 0
    for cell, count in cells.items():
        base, suffix = CELL_NAME.match(cell).groups()
        if TAP_BASES.match(base):
            taps += count
        elif FILL_BASES.match(base):
            fills += count
        else:
            flavours[FLAVOUR[suffix]] += count
    return flavours, taps, fills


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF of one level (.v, .def, either may be gzipped)")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share allowed, in percent of the counted cells")
    parser.add_argument("--top", help="module to count in a Verilog netlist (default: the one no other module instantiates)")
    parser.add_argument("--partition", action="append", default=None,
                        help="module of a hardened partition, whose instances are not cells of this level (default: ibwt_lane)")
    arguments = parser.parse_args()

    partitions = set(arguments.partition or ["ibwt_lane"])
    path = arguments.netlist
    try:
        text = read_text(path)
        if re.search(r"\.def(\.gz)?$", path):
            partitions.discard(arguments.top)
            level, cells, others = count_def(text, partitions)
        else:
            level, cells, others = count_verilog(text, arguments.top, partitions - {arguments.top})
    except InputError as error:
        print(f"VT SHARE FAIL {path}: {error}")
        return 1

    flavours, taps, fills = classify(cells)
    total = sum(flavours.values())
    if total == 0:
        print(f"VT SHARE FAIL {path}: no standard cell of the kit found")
        return 1

    print(f"{level} ({path})")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in FLAVOUR_ORDER:
        count = flavours[flavour]
        if count or flavour != "SRAM":
            print(f"{flavour:<8} {count:>8} {100.0 * count / total:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"left out: {taps} tap cells, {fills} filler and decap cells")
    for cell, count in sorted(others.items()):
        print(f"left out: {count} x {cell} (macro or partition)")

    share = 100.0 * flavours["SLVT"] / total
    if share > arguments.max_slvt:
        print(f"VT SHARE FAIL {level}: SLVT share {share:.2f}% is above {arguments.max_slvt:g}%")
        return 1
    print(f"VT SHARE PASS {level}: SLVT share {share:.2f}% is within {arguments.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
