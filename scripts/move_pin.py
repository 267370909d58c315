#!/usr/bin/env python3
"""Writes a copy of a DEF with one pin moved to the middle of a die edge.

Makes the bad input on which the floorplan check must fail: a pin on an edge
that the specification does not give it. Only the pin's placed location
changes; its shape, layer and net stay as they are.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--edge", required=True, choices=["west", "east", "south", "north"])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.def_path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit("move_pin: no rectangular DIEAREA in " + options.def_path)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    place = {"west": (x0, (y0 + y1) // 2), "east": (x1, (y0 + y1) // 2),
             "south": ((x0 + x1) // 2, y0), "north": ((x0 + x1) // 2, y1)}[options.edge]
    pattern = re.compile(r"(^\s*-\s+" + re.escape(options.pin) + r"\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)",
                         re.S | re.M)
    moved, count = pattern.subn(lambda match: f"{match.group(1)}{place[0]}{match.group(3)}{place[1]}", text, count=1)
    if count != 1:
        sys.exit(f"move_pin: pin {options.pin} with a placed location not found in {options.def_path}")
    with open(options.out, "w") as handle:
        handle.write(moved)
    print(f"move_pin: {options.pin} moved to ({place[0]}, {place[1]}) on the {options.edge} edge in {options.out}")


if __name__ == "__main__":
    main()
