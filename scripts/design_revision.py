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

# Patched copies of each functional ECO, and the bench time in seconds
ECO1_COPIES = {
    "rtl/top/ibwt_regs.v": "build/eco1/src/rtl/top/ibwt_regs.v",
    "tb/ibwt_tb.sv": "build/eco1/src/tb/ibwt_tb.sv",
}
ECO2_COPIES = {
    "rtl/top/ibwt_distributor.v": "build/eco2/src/rtl/top/ibwt_distributor.v",
    "rtl/top/ibwt_regs.v": "build/eco2/src/rtl/top/ibwt_regs.v",
    "rtl/top/ibwt_top.v": "build/eco2/src/rtl/top/ibwt_top.v",
    "tb/ibwt_tb.sv": "build/eco2/src/tb/ibwt_tb.sv",
}
ECO_BENCH_SECONDS = 40

REVISIONS = {
    "850": {"period_ns": 1.176, "sdc": "constraints/clk_core_850.sdc"},
    "1000": {"period_ns": 1.0, "sdc": "constraints/clk_core_1000.sdc"},
    "850_eco1": {"period_ns": 1.176, "sdc": "constraints/clk_core_850.sdc", "copies": ECO1_COPIES},
    "1000_eco1": {"period_ns": 1.0, "sdc": "constraints/clk_core_1000.sdc", "copies": ECO1_COPIES},
    "850_eco2": {"period_ns": 1.176, "sdc": "constraints/clk_core_850.sdc", "copies": ECO2_COPIES},
}


def patched(names, copies):
    return [copies.get(name, name) for name in names]


def revision(path, settings):
    with open(path) as file:
        design = json.load(file)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"design_revision: {path} has no single clk_core clock")
    clocks[0]["period_ns"] = settings["period_ns"]
    clocks[0]["target_ns"] = settings["period_ns"]
    design["flow"]["sdc"] = design["flow"]["sdc"] + [settings["sdc"]]
    copies = settings.get("copies")
    if copies:
        for frozen in copies:
            if frozen not in design["files"] + design["bench"]["files"]:
                sys.exit(f"design_revision: the description names no {frozen}")
        design["files"] = patched(design["files"], copies)
        design["bench"]["files"] = patched(design["bench"]["files"], copies)
        design["bench"]["seconds"] = ECO_BENCH_SECONDS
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
