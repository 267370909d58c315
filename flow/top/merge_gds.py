"""GDS of the routed top from its DEF, the cell layouts and the lane layout."""

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    sys.exit("merge_gds: " + message)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", default=[], help="cell layouts")
parser.add_argument("--lane-gds", default="", help="layout of the lane, else the lanes stay abstracts")
parser.add_argument("--out", required=True)
args = parser.parse_args()
for path in [args.def_path, args.tech] + args.lef + args.gds:
    if not os.path.exists(path):
        fail(path + " is missing")

# Layer map and reader settings of the kit. Every LEF is named with its full
# path, because the technology file counts its own LEF paths from the DEF's
# folder and a missing technology LEF loses the vias with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_path, options)
top = layout.top_cell()
print("Read %s: top cell %s, %d cells" % (args.def_path, top.name, layout.cells()))

# Standard cells must come from their layouts, not from LEF abstracts.
cell_names = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    cell_names.update(cell.name for cell in library.each_cell())
macros = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
placed = set(instance.cell.name for instance in top.each_inst()) & macros
missing = sorted(name for name in placed if name not in cell_names
                 and not name.startswith("fakeram") and name != "ibwt_lane")
if missing:
    fail("cells without a layout: " + ", ".join(missing[:10]))

# The kit has no layout for the output buffers. They stay empty cells, so that
# only their pins, taken from the LEF, are checked.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()


# Lane layout
# Its own cells replace the abstract. Cells that the top has already, the
# standard cells, are taken as they are, so that every cell keeps one layout.
def import_cell(source, source_index, mapping, layer_map):
    if source_index in mapping:
        return mapping[source_index]
    source_cell = source.cell(source_index)
    existing = layout.cell(source_cell.name)
    if existing is not None and source_cell.name in cell_names:
        mapping[source_index] = existing.cell_index()
        return mapping[source_index]
    if existing is not None:
        existing.clear()
        target = existing
    else:
        target = layout.create_cell(source_cell.name)
    mapping[source_index] = target.cell_index()
    for source_layer in source.layer_indexes():
        info = source.get_info(source_layer)
        if info not in layer_map:
            layer_map[info] = layout.layer(info)
        target.shapes(layer_map[info]).insert(source_cell.shapes(source_layer))
    for instance in source_cell.each_inst():
        child = import_cell(source, instance.cell_index, mapping, layer_map)
        array = instance.cell_inst.dup()
        array.cell_index = child
        target.insert(array)
    return mapping[source_index]


lane_gds = args.lane_gds
if lane_gds:
    if not os.path.exists(lane_gds):
        fail(lane_gds + " is missing")
    source = db.Layout()
    source.read(lane_gds)
    if source.dbu != layout.dbu:
        fail("lane layout has a database unit of %g, the top %g" % (source.dbu, layout.dbu))
    lane = source.cell("ibwt_lane")
    if lane is None:
        fail(lane_gds + " holds no cell ibwt_lane")
    import_cell(source, lane.cell_index(), {}, {})
    print("Lane layout taken from " + lane_gds)
else:
    print("No lane layout: the lanes stay abstracts")

layout.cleanup()
# No time stamps, so that the same database always streams to the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print("Wrote %s" % args.out)
