#!/usr/bin/env python3
"""Holds a placed lane or top, and the flow settings it was made with, to the
floorplan and scan targets of the specification."""

import argparse
import json
import math
import re
import sys

# Targets of the specification
LANE_UTILIZATION = 46.0
LANE_UTILIZATION_TOLERANCE = 1.5
LANE_ASPECT_LIMIT = 1.3
LANE_TOP_LAYER = 6
LANE_SCAN_CHAINS = 8
CHASER_REACH = 150.0
TOP_TOP_LAYER = 7
TOP_SUPPLY_LAYER = 9
TOP_SCAN_CHAINS = 8
NOTCH_WIDTH_SHARE = (0.35, 0.45)
NOTCH_HEIGHT_SHARE = (0.40, 0.50)
LANE_CHANNEL_LIMIT = 12.0
RECT_AREA_LIMIT = 200000.0
RECT_ASPECT_LIMIT = 1.3
PIN_CLEARANCE = 5.0
KEEP_OUT = 0.5

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failure(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Failure(f"unknown layer {name}")
    return int(match.group(1))


def read_lef(paths):
    """Sizes of every macro and cell, the class, and the box of the signal pins."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    pins.append(tuple(float(value) for value in rect.groups()))
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_points)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components[name.replace("\\", "")] = {"master": re.search(r"-\s+\S+\s+(\S+)", entry).group(1), "status": "UNPLACED"}

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not layer or not place:
            pins[name.group(1)] = None
            continue
        pins[name.group(1)] = {"layer": layer.group(1), "x": int(place.group(2)) / units, "y": int(place.group(3)) / units}

    special_layers = set(re.findall(r"^\s+(?:\+ (?:ROUTED|FIXED|SHIELD) |NEW )(M\d+)", text, re.M))
    routed_layers = set()
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            nets[name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
            routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "routed_layers": routed_layers}


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, master):
    """The edge of a placed macro that holds its signal pins: west, east, south or north."""
    xs = [(rect[0] + rect[2]) / 2 for rect in master["pins"]]
    ys = [(rect[1] + rect[3]) / 2 for rect in master["pins"]]
    if not xs:
        return None
    spread_x, spread_y = max(xs) - min(xs), max(ys) - min(ys)
    if spread_x < spread_y:
        edge = "west" if max(xs) < master["width"] / 2 else "east"
    else:
        edge = "south" if max(ys) < master["height"] / 2 else "north"
    flips = {
        "N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"}}
    if component["orient"] not in flips:
        raise Failure(f"macro orientation {component['orient']} is not handled")
    return flips[component["orient"]].get(edge, edge)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def strip_beside(box, edge, width):
    x0, y0, x1, y1 = box
    return {"west": (x0 - width, y0, x0, y1), "east": (x1, y0, x1 + width, y1),
            "south": (x0, y0 - width, x1, y0), "north": (x0, y1, x1, y1 + width)}[edge]


def core_box(rows):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            self.failures.append(message)


def check_layers(report, design, settings, top_layer, supply_layer):
    signal = settings.get("signal_layers", "")
    layers = [layer_number(name) for name in signal.split("-")] if signal else []
    report.check(bool(layers) and max(layers) <= top_layer,
                 f"signal routing layers {signal or 'not set'} end at or below M{top_layer}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin}
    report.check(all(layer_number(layer) <= top_layer for layer in pin_layers),
                 f"pins on {', '.join(sorted(pin_layers))}, at or below M{top_layer}")
    report.check(all(layer_number(layer) <= top_layer for layer in design["routed_layers"]),
                 f"signal wires on {', '.join(sorted(design['routed_layers'])) or 'no layer yet'}, at or below M{top_layer}")
    report.check(all(layer_number(layer) <= supply_layer for layer in design["special_layers"]),
                 f"supply grid on {', '.join(sorted(design['special_layers']))}, at or below M{supply_layer}")


def check_scan(report, design, masters, chains):
    components = design["components"]
    plain = [name for name, component in components.items()
             if re.match(r"(DFF|ASYNC_DFF)", component["master"])]
    scan = {name for name, component in components.items() if component["master"].startswith("SDF")}
    report.check(not plain, f"every flop is a scan flop ({len(scan)} scan flops, {len(plain)} plain"
                 + (f", such as {plain[0]})" if plain else ")"))

    by_pin = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            by_pin[connection] = net
    readers = {}
    for net, connections in design["nets"].items():
        readers[net] = connections

    def next_net(net, seen):
        """Follows a chain net through buffers and inverters to the next scan input or port."""
        for inst, pin in readers.get(net, []):
            if pin == "SI" and inst in scan:
                return ("flop", inst)
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
        # Buffers, lockup latches and the chains of hardened blocks pass the chain on.
        for inst, pin in readers.get(net, []):
            master = components.get(inst, {}).get("master", "")
            if inst in seen:
                continue
            if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                output = (inst, "Y")
            elif pin == "D" and re.match(r"(DLL|DHL)", master):
                output = (inst, "Q")
            elif pin.startswith("scan_in[") and masters.get(master, {}).get("class") == "BLOCK":
                output = (inst, pin.replace("scan_in", "scan_out"))
            else:
                continue
            seen.add(inst)
            found = next_net(by_pin.get(output), seen)
            if found:
                return found
        return None

    stitched = set()
    lengths = []
    for chain in range(chains):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        end = None
        seen = set()
        while net is not None and length <= len(scan):
            found = next_net(net, seen)
            if found is None:
                break
            kind, name = found
            if kind == "port":
                end = name
                break
            if name in stitched:
                break
            stitched.add(name)
            length += 1
            net = by_pin.get((name, "QN"))
        lengths.append(length)
        report.check(end == f"scan_out[{chain}]" and length > 0,
                     f"chain {chain} runs from scan_in[{chain}] through {length} flops to {end or 'nowhere'}")
    report.check(stitched == scan, f"the chains hold {len(stitched)} of {len(scan)} scan flops")
    if lengths and min(lengths):
        report.check(max(lengths) <= 1.1 * min(lengths) + 1, f"chains are balanced ({min(lengths)} to {max(lengths)} flops)")


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"no LEF for {component['master']} of {name}")
        if master["class"] == "BLOCK":
            if component["status"] == "UNPLACED":
                raise Failure(f"macro {name} is not placed")
            boxes[name] = box_of(component, master)
    return boxes


def check_macros(report, design, masters, boxes, core, row_height, site_width):
    for name, box in sorted(boxes.items()):
        component = design["components"][name]
        master = masters[component["master"]]
        edge = pin_edge(component, master)
        clear = strip_beside(box, edge, PIN_CLEARANCE)
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(clear, other_box)]
        inside = clear[0] >= core[0] - 1e-6 and clear[2] <= core[2] + 1e-6 and clear[1] >= core[1] - 1e-6 and clear[3] <= core[3] + 1e-6
        report.check(inside and not blocked,
                     f"{name} ({ORIENT[component['orient']]}) has its pins on the {edge} edge, facing open core"
                     + (f", not {blocked[0]}" if blocked else "") + ("" if inside else ", not the core edge"))
        on_grid = (abs(round((box[0] - core[0]) / site_width) * site_width - (box[0] - core[0])) < 1e-3 and
                   abs(round((box[1] - core[1]) / row_height) * row_height - (box[1] - core[1])) < 1e-3)
        report.check(on_grid, f"{name} lies on the placement grid")
        # Rows between a macro and the west or east core edge are as long as the gap.
        gaps = {"west": box[0] - core[0], "east": core[2] - box[2]}
        short = [side for side, gap in gaps.items() if 1.0 <= gap < 14.0]
        report.check(not short, f"{name} is flush with the core or leaves rows of 14 um or more"
                     + (f" (not on its {short[0]} side, {gaps[short[0]]:.2f} um)" if short else ""))

    taps = {(component["x"], component["y"]) for component in design["components"].values()
            if component["master"].startswith("TAPCELL") and component["status"] != "UNPLACED"}
    bare = [row for row in design["rows"]
            if not any(abs(y - row[1]) < 1e-3 and row[0] - 1e-3 <= x < row[2] for x, y in taps)]
    report.check(not bare, f"every row segment holds a tap cell ({len(bare)} do not"
                 + (f", such as the one at ({bare[0][0]:.2f}, {bare[0][1]:.2f}))" if bare else ")"))

    cells = [(name, component) for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "CORE" and component["status"] != "UNPLACED"
             and not component["master"].startswith("TAPCELL")]
    intruders = []
    for name, component in cells:
        box = box_of(component, masters[component["master"]])
        for macro, macro_box in boxes.items():
            grown = (macro_box[0] - KEEP_OUT + 1e-3, macro_box[1] - KEEP_OUT + 1e-3,
                     macro_box[2] + KEEP_OUT - 1e-3, macro_box[3] + KEEP_OUT - 1e-3)
            if overlaps(box, grown):
                intruders.append((name, macro))
    report.check(not intruders, f"no cell lies within the {KEEP_OUT} um keep-out of a macro"
                 + (f" ({len(intruders)}, such as {intruders[0][0]} at {intruders[0][1]})" if intruders else ""))


def check_lane(report, design, masters, settings):
    die = design["die"]
    xs, ys = [point[0] for point in die], [point[1] for point in die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    report.check(len(die) == 4, "the lane outline is a rectangle")
    aspect = max(width, height) / min(width, height)
    report.check(aspect <= LANE_ASPECT_LIMIT, f"aspect {width:.2f} x {height:.2f} um = {aspect:.3f}, at most {LANE_ASPECT_LIMIT}")

    core = core_box(design["rows"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    boxes = macro_boxes(design, masters)
    report.check(len(boxes) == 21, f"{len(boxes)} macros, 21 expected")
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    cell_area = tap_area = 0.0
    unplaced = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            continue
        if component["status"] == "UNPLACED":
            unplaced += 1
        area = master["width"] * master["height"]
        if component["master"].startswith("TAPCELL"):
            tap_area += area
        elif not re.match(r"(FILLER|DECAP)", component["master"]):
            cell_area += area
    report.check(unplaced == 0, f"every cell is placed ({unplaced} are not)")
    placed = 100 * (cell_area + tap_area + macro_area) / core_area
    allowance = float(settings.get("allowance_area", "nan"))
    final = 100 * (cell_area + allowance + tap_area + macro_area) / core_area
    report.check(placed < LANE_UTILIZATION, f"utilization at placement {placed:.1f}%, below the final {LANE_UTILIZATION}%")
    report.check(abs(final - LANE_UTILIZATION) <= LANE_UTILIZATION_TOLERANCE,
                 f"utilization with the allowances of {allowance:.0f} um2 {final:.1f}%, "
                 f"within {LANE_UTILIZATION_TOLERANCE} points of {LANE_UTILIZATION}%")

    pins = design["pins"]
    south = [name for name, pin in pins.items() if pin and abs(pin["y"] - min(ys)) < 1.0]
    report.check(len(south) == len(pins) and pins,
                 f"{len(south)} of {len(pins)} pins on the south edge"
                 + ("" if len(south) == len(pins) else f", not {sorted(set(pins) - set(south))[0]}"))

    check_macros(report, design, masters, boxes, core, 0.27, 0.054)

    chaser = [(component["x"], component["y"]) for name, component in design["components"].items()
              if name.startswith("u_chaser") and component["status"] != "UNPLACED"]
    report.check(bool(chaser), f"{len(chaser)} placed cells of the chaser found by name")
    if chaser:
        cx = sum(point[0] for point in chaser) / len(chaser)
        cy = sum(point[1] for point in chaser) / len(chaser)
        far = 0.0
        for name, box in boxes.items():
            if not re.match(r"u_bank_\d+", name):
                continue
            edge = pin_edge(design["components"][name], masters[design["components"][name]["master"]])
            x = box[0] if edge == "west" else box[2]
            distance = abs(cx - x) + max(0.0, box[1] - cy, cy - box[3])
            far = max(far, distance)
        report.check(far <= CHASER_REACH, f"farthest bank pin edge {far:.1f} um (Manhattan) from the chaser's centre "
                     f"({cx:.1f}, {cy:.1f}), at most {CHASER_REACH}")

    check_layers(report, design, settings, LANE_TOP_LAYER, LANE_TOP_LAYER)
    check_scan(report, design, masters, LANE_SCAN_CHAINS)


def check_top(report, design, masters, settings):
    die = design["die"]
    xs, ys = [point[0] for point in die], [point[1] for point in die]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    width, height = x1 - x0, y1 - y0
    report.check(len(die) == 6, f"the top outline has 6 corners ({len(die)})")
    corners = set(die)
    notch_corner = [point for point in die if x0 < point[0] < x1 and y0 < point[1] < y1]
    notch_ok = False
    if len(notch_corner) == 1:
        nx, ny = notch_corner[0]
        notch_ok = (nx, y1) in corners and (x1, ny) in corners and (x1, y1) not in corners
        notch_width, notch_height = x1 - nx, y1 - ny
        report.check(notch_ok, f"the notch at ({nx:.1f}, {ny:.1f}) cuts the northeast corner")
        report.check(NOTCH_WIDTH_SHARE[0] <= notch_width / width <= NOTCH_WIDTH_SHARE[1],
                     f"notch width {notch_width:.1f} um is {100 * notch_width / width:.0f}% of the width")
        report.check(NOTCH_HEIGHT_SHARE[0] <= notch_height / height <= NOTCH_HEIGHT_SHARE[1],
                     f"notch height {notch_height:.1f} um is {100 * notch_height / height:.0f}% of the height")
    else:
        report.check(False, "the outline has one inner corner, the notch")

    boxes = macro_boxes(design, masters)
    lanes = {name: box for name, box in boxes.items() if design["components"][name]["master"] == "ibwt_lane"}
    report.check(len(lanes) == 4, f"{len(lanes)} lanes placed, 4 expected")
    for first in sorted(lanes):
        for second in sorted(lanes):
            if first >= second:
                continue
            a, b = lanes[first], lanes[second]
            if min(a[3], b[3]) - max(a[1], b[1]) > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
            elif min(a[2], b[2]) - max(a[0], b[0]) > 0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
            else:
                continue
            # A wider gap is a band that holds the top's own logic, not a plain channel.
            if gap < 30:
                report.check(gap <= LANE_CHANNEL_LIMIT, f"channel between {first} and {second} {gap:.2f} um, at most {LANE_CHANNEL_LIMIT}")

    pins = design["pins"]
    sides = {"west": [], "notch": [], "south": [], "other": []}
    for name, pin in pins.items():
        if pin is None:
            sides["other"].append(name)
        elif abs(pin["x"] - x0) < 1.0:
            sides["west"].append(name)
        elif abs(pin["y"] - y0) < 1.0:
            sides["south"].append(name)
        elif notch_ok and abs(pin["y"] - notch_corner[0][1]) < 1.0 and pin["x"] >= notch_corner[0][0] - 1.0:
            sides["notch"].append(name)
        else:
            sides["other"].append(name)
    for prefix, side in (("in_", "west"), ("out_", "notch"), ("reg_", "south"), ("clk_", "south"), ("rst_", "south")):
        group = [name for name in pins if name.startswith(prefix)]
        wrong = [name for name in group if name not in sides[side]]
        report.check(group and not wrong, f"{len(group)} {prefix}* pins on the {side} edge"
                     + (f", not {wrong[0]}" if wrong else ""))

    check_layers(report, design, settings, TOP_TOP_LAYER, TOP_SUPPLY_LAYER)
    check_scan(report, design, masters, TOP_SCAN_CHAINS)


def lane_channels(report, lanes):
    for first in sorted(lanes):
        for second in sorted(lanes):
            if first >= second:
                continue
            a, b = lanes[first], lanes[second]
            if min(a[3], b[3]) - max(a[1], b[1]) > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
            elif min(a[2], b[2]) - max(a[0], b[0]) > 0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
            else:
                continue
            # A wider gap is a band that holds the top's own logic, not a plain channel.
            if gap < 30:
                report.check(gap <= LANE_CHANNEL_LIMIT, f"channel between {first} and {second} {gap:.2f} um, at most {LANE_CHANNEL_LIMIT}")


def check_rect(report, design, masters, settings):
    """The rectangular derivative: outline, lanes, buffers, pin edges, layers and chains."""
    die = design["die"]
    xs, ys = [point[0] for point in die], [point[1] for point in die]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    width, height = x1 - x0, y1 - y0
    corners = {(x0, y0), (x1, y0), (x1, y1), (x0, y1)}
    report.check(len(die) == 4 and set(die) == corners, f"the outline is a rectangle ({len(die)} corners)")
    report.check(width * height <= RECT_AREA_LIMIT,
                 f"die {width:.3f} x {height:.3f} um = {width * height:.1f} um2, at most {RECT_AREA_LIMIT:.0f}")
    aspect = max(width, height) / min(width, height)
    report.check(aspect <= RECT_ASPECT_LIMIT, f"aspect {aspect:.3f}, at most {RECT_ASPECT_LIMIT}")

    boxes = macro_boxes(design, masters)
    components = design["components"]
    lanes = {name: box for name, box in boxes.items() if components[name]["master"] == "ibwt_lane"}
    buffers = {name: box for name, box in boxes.items() if components[name]["master"] == "fakeram_256x128"}
    report.check(sorted(lanes) == [f"u_lane{index}" for index in range(4)],
                 f"{len(lanes)} lanes placed ({', '.join(sorted(lanes))}), u_lane0 to u_lane3 expected")
    report.check(len(buffers) == 8 and len(boxes) == 12, f"{len(buffers)} output buffers and {len(boxes)} macros, 8 and 12 expected")
    lane_channels(report, lanes)

    # Lanes 0 and 1 north of the band with their pins south, 2 and 3 south of it
    # with their pins north, and the west lane of each row to the west
    band = None
    if len(lanes) == 4 and all(f"u_lane{index}" in lanes for index in range(4)):
        north = [lanes["u_lane0"], lanes["u_lane1"]]
        south = [lanes["u_lane2"], lanes["u_lane3"]]
        band = (max(box[3] for box in south), min(box[1] for box in north))
        report.check(band[1] > band[0], f"the band between the lane rows runs from y {band[0]:.2f} to {band[1]:.2f}")
        report.check(north[0][2] <= north[1][0] and south[0][2] <= south[1][0],
                     "u_lane0 and u_lane2 stand west of u_lane1 and u_lane3")
        for name, edge in (("u_lane0", "south"), ("u_lane1", "south"), ("u_lane2", "north"), ("u_lane3", "north")):
            found = pin_edge(components[name], masters[components[name]["master"]])
            report.check(found == edge, f"{name} ({ORIENT[components[name]['orient']]}) has its pins on its {found} edge, facing the band")
        lane_east = max(box[2] for box in lanes.values())
        inside = [name for name, box in buffers.items() if box[0] < lane_east]
        report.check(not inside, f"the output buffers stand in the strip east of the lanes (x from {lane_east:.2f})"
                     + (f", not {inside[0]}" if inside else ""))

    pins = design["pins"]
    sides = {"west": [], "east": [], "south": [], "north": [], "other": []}
    for name, pin in pins.items():
        if pin is None:
            sides["other"].append(name)
        elif abs(pin["x"] - x0) < 1.0:
            sides["west"].append(name)
        elif abs(pin["x"] - x1) < 1.0:
            sides["east"].append(name)
        elif abs(pin["y"] - y0) < 1.0:
            sides["south"].append(name)
        elif abs(pin["y"] - y1) < 1.0:
            sides["north"].append(name)
        else:
            sides["other"].append(name)
    for prefix, side in (("in_", "west"), ("out_", "east"), ("reg_", "south"), ("clk_", "south"), ("rst_", "south"),
                         ("scan_", "south"), ("test_mode", "south")):
        group = [name for name in pins if name.startswith(prefix)]
        wrong = [name for name in group if name not in sides[side]]
        report.check(bool(group) and not wrong, f"{len(group)} {prefix}* pins on the {side} edge"
                     + (f", not {wrong[0]}" if wrong else ""))
    for side in ("west", "east", "south"):
        places = sorted(pins[name]["y" if side != "south" else "x"] for name in sides[side])
        if len(places) > 1:
            steps = [later - earlier for earlier, later in zip(places, places[1:])]
            print(f"INFO {side} edge: {len(places)} pins from {places[0]:.3f} to {places[-1]:.3f} um, "
                  f"pitch {min(steps):.3f} to {max(steps):.3f} um")
    if band:
        outside = [name for name in pins if name.startswith("in_") and pins[name]
                   and not band[0] <= pins[name]["y"] <= band[1]]
        report.check(not outside, "the in_* pins lie level with the band" + (f", not {outside[0]}" if outside else ""))
    report.check(not sides["north"] and not sides["other"],
                 "no pin on the north edge or off the edges" + (f" ({(sides['north'] + sides['other'])[0]})"
                                                               if sides["north"] or sides["other"] else ""))

    core = core_box(design["rows"])
    check_macros(report, design, masters, buffers, core, 0.27, 0.054)
    check_layers(report, design, settings, TOP_TOP_LAYER, TOP_SUPPLY_LAYER)
    check_scan(report, design, masters, TOP_SCAN_CHAINS)

    # Spare flops of this build are ordinary members of the chains
    spares = [name for name, component in components.items()
              if name.startswith("spare_") and component["master"].startswith("SDF")]
    tied = [name for name in spares if not any((name, "SI") in connections for connections in design["nets"].values())]
    report.check(bool(spares) and not tied, f"{len(spares) - len(tied)} of {len(spares)} spare flops have their SI on a chain"
                 + (f", not {tied[0]}" if tied else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lane", "top", "rect"])
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--settings", required=True, help="settings.json written by the floorplan step")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    options = parser.parse_args()

    report = Report()
    try:
        with open(options.settings) as handle:
            settings = json.load(handle)
        masters = read_lef(options.lef)
        design = read_def(options.def_path)
        if settings.get("level") != options.level:
            raise Failure(f"settings are for the {settings.get('level')}, not the {options.level}")
        if options.level == "lane":
            check_lane(report, design, masters, settings)
        elif options.level == "rect":
            check_rect(report, design, masters, settings)
        else:
            check_top(report, design, masters, settings)
    except (OSError, ValueError, AttributeError, KeyError, Failure) as error:
        print(f"FAIL cannot check: {error}")
        return 1
    print(f"{len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
