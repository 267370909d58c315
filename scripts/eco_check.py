#!/usr/bin/env python3
"""Limits of a timing ECO round, from the DEF of its start and of the round.

A functional ECO that hangs new registers on existing clock nets names them
with --new-sinks. Such sinks are counted apart, and a clock net that gains only
those still counts as unchanged.
"""

import argparse
import fnmatch
import re
import sys

MAX_CHANGED_PCT = 5.0
MAX_ADDED_AREA_PCT = 2.0
MAX_SLVT_PCT = 32.0
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX = "TAPCELL"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit("eco_check: " + message)


def read_lefs(paths):
    """Size and class of every macro, and the direction of each pin."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"area": None, "block": False, "outputs": set()}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        fail("no macro found in the LEF files")
    return masters


def statements(lines):
    """Statements of a DEF section, from '-' to ';'."""
    text = " ".join(lines)
    for part in text.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].split()


def read_def(path):
    sections = {}
    header = []
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
                    current = words[0]
                    sections[current] = []
                else:
                    header.append(line.strip())
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line.strip())
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            fail(f"{path} has no {name} section")
    die = [line for line in header if line.startswith("DIEAREA")]
    rows = sorted(line for line in header if line.startswith("ROW "))
    if len(die) != 1 or not rows:
        fail(f"{path} has no die area or no rows")

    components = {}
    for words in statements(sections["COMPONENTS"]):
        name, master = words[0], words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (word, words[index + 2], words[index + 3], words[index + 5])
        if place is None:
            fail(f"{path}: component {name} is not placed")
        components[name] = (master, place)

    pins = {words[0]: " ".join(words[1:]) for words in statements(sections["PINS"])}

    # The grid's shapes, without the list of connected pins
    grid = {}
    for words in statements(sections["SPECIALNETS"]):
        text = " ".join(words[1:])
        start = text.find("+")
        grid[words[0]] = text[start:] if start >= 0 else ""

    # Connections of the clock nets, and each net's whole statement
    clock_nets = {}
    nets = {}
    for words in statements(sections["NETS"]):
        text = " ".join(words)
        nets[words[0]] = text
        if "+ USE CLOCK" not in text:
            continue
        head = text.split("+")[0]
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        clock_nets[words[0]] = frozenset(pairs)
    if not clock_nets:
        fail(f"{path} marks no net as a clock net")
    return {"die": die[0], "rows": rows, "components": components, "pins": pins,
            "grid": grid, "clock_nets": clock_nets, "nets": nets}


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def base_cell(master):
    return VT_SUFFIX.sub("", master)


def area_of(masters, master):
    if master not in masters or masters[master]["area"] is None:
        fail(f"no LEF size for {master}")
    return masters[master]["area"]


def clock_cells(design, masters):
    """Instances that drive a clock net, with their master and place."""
    cells = {}
    for pairs in design["clock_nets"].values():
        for inst, pin in pairs:
            if inst == "PIN":
                continue
            master, place = design["components"][inst]
            if pin in masters.get(master, {"outputs": set()})["outputs"]:
                cells[inst] = (master, place)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the signed-off database")
    parser.add_argument("--round", required=True, help="DEF of the round's database")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--new-sinks", help="instance pattern of new registers that may join clock nets")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    start = read_def(args.start)
    after = read_def(args.round)

    def cells(design):
        return {name: value for name, value in design["components"].items() if not is_fill(value[0])}

    before_cells = cells(start)
    after_cells = cells(after)
    for master, _ in list(before_cells.values()) + list(after_cells.values()):
        area_of(masters, master)
    standard = [name for name, (master, _) in before_cells.items() if not masters[master]["block"]]
    logic = [name for name in standard if not before_cells[name][0].startswith(TAP_PREFIX)]
    start_area = sum(area_of(masters, before_cells[name][0]) for name in logic)

    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    resized, swapped, moved = [], [], []
    for name in set(before_cells) & set(after_cells):
        (old_master, old_place), (new_master, new_place) = before_cells[name], after_cells[name]
        if old_master != new_master:
            if base_cell(old_master) == base_cell(new_master):
                swapped.append(name)
            else:
                resized.append(name)
        elif old_place != new_place:
            moved.append(name)
    changed = len(added) + len(resized) + len(swapped)
    changed_pct = 100.0 * changed / len(logic)

    added_area = sum(area_of(masters, after_cells[name][0]) for name in added)
    for name in resized + swapped:
        added_area += area_of(masters, after_cells[name][0]) - area_of(masters, before_cells[name][0])
    added_area_pct = 100.0 * added_area / start_area

    after_logic = [master for master, _ in after_cells.values()
                   if not masters.get(master, {"block": True})["block"] and not master.startswith(TAP_PREFIX)]
    slvt = sum(1 for master in after_logic if master.endswith("_SL"))
    slvt_pct = 100.0 * slvt / len(after_logic)

    macro_names = [name for name, (master, _) in before_cells.items() if masters[master]["block"]]
    macros_moved = [name for name in macro_names if after_cells.get(name) != before_cells[name]]
    pins_changed = sorted(name for name in set(start["pins"]) | set(after["pins"])
                          if start["pins"].get(name) != after["pins"].get(name))
    grid_changed = sorted(name for name in set(start["grid"]) | set(after["grid"])
                          if start["grid"].get(name) != after["grid"].get(name))
    tree_before = clock_cells(start, masters)
    tree_after = clock_cells(after, masters)
    tree_changed = sorted(name for name in set(tree_before) | set(tree_after)
                          if tree_before.get(name) != tree_after.get(name))
    sinks_changed = []
    new_sinks = []
    for name in sorted(set(start["clock_nets"]) | set(after["clock_nets"])):
        old_pairs = start["clock_nets"].get(name, frozenset())
        new_pairs = after["clock_nets"].get(name, frozenset())
        if old_pairs == new_pairs:
            continue
        joined = new_pairs - old_pairs
        if (args.new_sinks and name in start["clock_nets"] and old_pairs <= new_pairs
                and all(fnmatch.fnmatchcase(inst, args.new_sinks) for inst, _ in joined)):
            new_sinks.extend(sorted(joined))
        else:
            sinks_changed.append(name)
    rerouted = sorted(name for name in after["nets"]
                      if name in start["nets"] and start["nets"][name] != after["nets"][name])
    new_nets = sorted(set(after["nets"]) - set(start["nets"]))
    taps_moved = [name for name in standard if before_cells[name][0].startswith(TAP_PREFIX)
                  and after_cells.get(name) != before_cells[name]]

    rows = [
        ("cells at the start (no fill or taps)", f"{len(logic)}", None),
        ("cells added", f"{len(added)}", None),
        ("cells resized", f"{len(resized)}", None),
        ("cells swapped to another Vt", f"{len(swapped)}", None),
        ("changed instances", f"{changed} ({changed_pct:.2f}%)", changed_pct <= MAX_CHANGED_PCT),
        ("cells removed", f"{len(removed)}", not removed),
        ("cells moved", f"{len(moved)}", None),
        ("cell area at the start (um2)", f"{start_area:.1f}", None),
        ("added cell area (um2)", f"{added_area:.2f} ({added_area_pct:.3f}%)", added_area_pct <= MAX_ADDED_AREA_PCT),
        ("SLVT cells after the round", f"{slvt} of {len(after_logic)} ({slvt_pct:.2f}%)", slvt_pct <= MAX_SLVT_PCT),
        ("macros moved", f"{len(macros_moved)} of {len(macro_names)}", not macros_moved and macro_names != []),
        ("taps moved", f"{len(taps_moved)}", not taps_moved),
        ("pins changed", f"{len(pins_changed)} of {len(start['pins'])}", not pins_changed),
        ("outline (die and rows) changed", "no" if start["die"] == after["die"] and start["rows"] == after["rows"] else "yes",
         start["die"] == after["die"] and start["rows"] == after["rows"]),
        ("supply nets with changed shapes", f"{len(grid_changed)} of {len(start['grid'])}", not grid_changed),
        ("clock tree cells changed", f"{len(tree_changed)} of {len(tree_before)}", not tree_changed and tree_before != {}),
        ("clock nets with changed pins", f"{len(sinks_changed)} of {len(start['clock_nets'])}", not sinks_changed),
        ("new registers on clock nets", f"{len(new_sinks)}", None),
        ("nets routed again", f"{len(rerouted)} of {len(start['nets'])}", None),
        ("nets added", f"{len(new_nets)}", None),
    ]
    lines = [f"ECO round limits: {args.round} against {args.start}"]
    failed = []
    for label, value, passed in rows:
        verdict = "" if passed is None else ("pass" if passed else "FAIL")
        lines.append(f"{label:36s} {value:28s} {verdict}")
        if passed is False:
            failed.append(label)
    for label, names in (("added", added), ("resized", resized), ("swapped", swapped), ("removed", removed),
                         ("macros moved", macros_moved), ("pins changed", pins_changed),
                         ("clock tree cells changed", tree_changed)):
        if names:
            lines.append(f"{label}: " + " ".join(names[:20]) + (" ..." if len(names) > 20 else ""))
    lines.append("ECO LIMITS FAIL: " + ", ".join(failed) if failed else "ECO LIMITS PASS")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
