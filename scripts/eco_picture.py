#!/usr/bin/env python3
"""Draws a routed level with the cells that its ECO rounds changed marked.

Reads the final DEF for the outline and the placed components, and the LEF
files for their sizes. Macros and lane blocks are drawn in grey, every other
standard cell in dark grey, and each changed cell (the last word of each line
of the rounds' lists) as a red box grown to at least --mark um a side, so that
it shows at the picture's scale. SLVT cells among the changed ones are drawn
in yellow. With --nets, the routed wires of the nets listed (the first word
of each line) are drawn in blue. Fill and tap cells are left out. Run with a
Python that has the klayout module.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit("eco_picture: " + message)


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["CLASS"] and words[1] in ("BLOCK", "BLOCK;"):
                    blocks.add(name)
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro size in the LEF files")
    return sizes, blocks


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--changed", required=True)
parser.add_argument("--nets", help="file of net names whose wires are drawn")
parser.add_argument("--mark", type=float, default=1.0)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="draw only this box of the die, in um, instead of the whole die")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.changed) as file:
    changed = {line.split()[-1] for line in file if line.strip()}
if not changed:
    fail("no changed instance in " + args.changed)
sizes, blocks = lef_sizes(args.lef)

text = open(args.def_path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not (units and die and section):
    fail(args.def_path + " has no units, die area or components")
dbu = int(units.group(1))

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
layer = {name: layout.layer(number, 0)
         for number, name in enumerate(["outline", "block", "cell", "changed", "slvt", "net"], 1)}
# The die: two corners of a rectangle, or the corners of a rectilinear polygon
points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
if len(points) == 2:
    (x0, y0), (x1, y1) = points
    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
x0, y0 = min(x for x, _ in points), min(y for _, y in points)
x1, y1 = max(x for x, _ in points), max(y for _, y in points)
# The outline as a frame a thousandth of the die wide
edge = max(1, (x1 - x0) // 1000)
for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
    top.shapes(layer["outline"]).insert(db.Box(min(ax, bx) - edge, min(ay, by) - edge,
                                               max(ax, bx) + edge, max(ay, by) + edge))

found = set()
grow = int(args.mark * dbu / 2)
for statement in section.group(1).split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                     statement, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master not in sizes:
        fail("no LEF size for " + master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + int(width * dbu), int(y) + int(height * dbu))
    if name in changed:
        found.add(name)
        center = box.center()
        half_w, half_h = max(box.width() // 2, grow), max(box.height() // 2, grow)
        mark = db.Box(center.x - half_w, center.y - half_h, center.x + half_w, center.y + half_h)
        top.shapes(layer["slvt" if master.endswith("_SL") else "changed"]).insert(mark)
    elif master in blocks:
        top.shapes(layer["block"]).insert(box)
    else:
        top.shapes(layer["cell"]).insert(box)
missing = changed - found
if missing:
    fail(f"{len(missing)} changed instances are not in {args.def_path}, first {sorted(missing)[0]}")

# Wires of the listed nets, each segment as a path of --mark / 3 um
wires = 0
if args.nets:
    with open(args.nets) as file:
        wanted = {line.split()[0] for line in file if line.strip()}
    if not wanted:
        fail("no net in " + args.nets)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail(args.def_path + " has no NETS section")
    drawn = set()
    width = max(1, int(args.mark * dbu / 3))
    for statement in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in wanted:
            continue
        drawn.add(match.group(1))
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            points, x, y = [], None, None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("RECT")[0]):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append(db.Point(x, y))
            if len(points) > 1:
                top.shapes(layer["net"]).insert(db.Path(points, width))
                wires += 1
    missing = wanted - drawn
    if missing:
        fail(f"{len(missing)} listed nets are not in {args.def_path}, first {sorted(missing)[0]}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
# The wires go under the marks
colors = {"outline": (0x000000, 0, 1), "block": (0xb8b8b8, 0, 1), "cell": (0x808080, 0, 0),
          "net": (0x0050e0, 0, 1), "changed": (0xe00000, 0, 1), "slvt": (0xe0b000, 0, 1)}
for name, (color, pattern, width) in colors.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layer).index(name) + 1}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
if args.window:
    wx0, wy0, wx1, wy1 = args.window
    if wx1 <= wx0 or wy1 <= wy0:
        fail("the window's second corner must lie above and right of its first")
    view.zoom_box(db.DBox(wx0, wy0, wx1, wy1))
    height = int(args.width * (wy1 - wy0) / (wx1 - wx0))
else:
    view.zoom_fit()
    height = int(args.width * (y1 - y0) / (x1 - x0))
view.save_image(args.out, args.width, height)
print(f"eco_picture: {len(found)} changed cells marked, "
      f"{sum(1 for _ in top.shapes(layer['slvt']).each())} of them SLVT, {wires} wire segments drawn, in {args.out}")
