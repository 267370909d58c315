#!/usr/bin/env python3
"""Writes or checks the 850 MHz design descriptions from the base ones."""

import argparse
import json
import sys

PERIOD_NS = 1.176
EXTRA_SDC = "constraints/clk_core_850.sdc"


def revision(path):
    with open(path) as file:
        design = json.load(file)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"design_850: {path} has no single clk_core clock")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    design["flow"]["sdc"] = design["flow"]["sdc"] + [EXTRA_SDC]
    return json.dumps(design, indent=2) + "\n"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--check", action="store_true", help="fail where a written file differs")
parser.add_argument("levels", nargs="+")
args = parser.parse_args()
stale = []
for level in args.levels:
    text = revision(f"designs/{level}.json")
    target = f"designs/{level}_850.json"
    if args.check:
        try:
            with open(target) as file:
                current = file.read()
        except FileNotFoundError:
            current = None
        if current != text:
            stale.append(target)
    else:
        with open(target, "w") as file:
            file.write(text)
if stale:
    sys.exit("design_850: out of date, run make designs-850: " + " ".join(stale))
