"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--black-box", action="append", default=[],
                        help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lef_paths = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.macro_resolution_mode = 1

    # The DEF is read from its own folder, where any relative LEF path of the
    # technology file resolves, so that no via loses its geometry.
    out_path = os.path.abspath(args.out)
    gds_paths = [os.path.abspath(path) for path in args.gds]
    os.chdir(os.path.dirname(os.path.abspath(args.def_path)))
    layout = db.Layout()
    layout.read(os.path.basename(args.def_path), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_path}")

    # Cell layouts
    cell_layouts = db.Layout()
    for path in gds_paths:
        cell_layouts.read(path)
    drawn = {cell.name: cell for cell in cell_layouts.each_cell()}

    # Every LEF macro that the DEF places takes the kit's layout, or stays an
    # empty black box if it has none.
    macros = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        if cell.name in drawn:
            cell.clear()
            cell.copy_tree(drawn[cell.name])
            replaced += 1
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            cell.clear()
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

    # No time stamps, so that the same database always streams to the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(out_path, save_options)
    print(f"merge_gds: wrote {out_path}, {replaced} cells from the kit's layouts")


if __name__ == "__main__":
    main()
