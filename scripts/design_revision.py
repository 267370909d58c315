#!/usr/bin/env python3
"""Writes or checks the design descriptions of the faster revisions from the base ones.

Each revision takes the base description of a level, sets the clk_core period
and target to the revision's, and adds the revision's own constraint file after
the base ones. The functional ECO revisions also name the patched copies of the
RTL and bench in place of the frozen files, and give the bench its own time.
designs/LEVEL_REVISION.json is the generated file.
"""

import argparse
import json
import sys

REVISIONS = {
    "850": {"period_ns": 1.176, "sdc": "constraints/clk_core_850.sdc"},
    "1000": {"period_ns": 1.0, "sdc": "constraints/clk_core_1000.sdc"},
    "850_eco1": {"period_ns": 1.176, "sdc": "constraints/clk_core_850.sdc", "patched": True},
    "1000_eco1": {"period_ns": 1.0, "sdc": "constraints/clk_core_1000.sdc", "patched": True},
}

# Patched copies of the functional ECO, and its bench time in seconds
ECO1_COPIES = {
    "rtl/top/ibwt_regs.v": "build/eco1/src/rtl/top/ibwt_regs.v",
    "tb/ibwt_tb.sv": "build/eco1/src/tb/ibwt_tb.sv",
}
ECO1_BENCH_SECONDS = 40


def patched(names, frozen):
    if frozen not in names:
        sys.exit(f"design_revision: the description names no {frozen}")
    return [ECO1_COPIES.get(name, name) for name in names]


def revision(path, settings):
    with open(path) as file:
        design = json.load(file)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"design_revision: {path} has no single clk_core clock")
    clocks[0]["period_ns"] = settings["period_ns"]
    clocks[0]["target_ns"] = settings["period_ns"]
    design["flow"]["sdc"] = design["flow"]["sdc"] + [settings["sdc"]]
    if settings.get("patched"):
        design["files"] = patched(design["files"], "rtl/top/ibwt_regs.v")
        design["bench"]["files"] = patched(design["bench"]["files"], "tb/ibwt_tb.sv")
        design["bench"]["seconds"] = ECO1_BENCH_SECONDS
    return json.dumps(design, indent=2) + "\n"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--check", action="store_true", help="fail where a written file differs")
parser.add_argument("--revision", required=True, choices=sorted(REVISIONS))
parser.add_argument("levels", nargs="+")
args = parser.parse_args()
stale = []
for level in args.levels:
    text = revision(f"designs/{level}.json", REVISIONS[args.revision])
    target = f"designs/{level}_{args.revision}.json"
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
    sys.exit(f"design_revision: out of date, run make designs-{args.revision}: " + " ".join(stale))
