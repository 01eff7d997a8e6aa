# Aquifer-DCF GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the routed DEF over the LEF views, with the kit's layer map
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")
    print(f"merge_gds: read {arguments.def_file}, {top.child_instances()} instances in {arguments.top}")

    # Empty the cells that the LEF views made, so that the drawn layouts take their place
    masters = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        masters[cell.name] = cell.cell_index()
    print(f"merge_gds: {len(masters)} cells to take from the drawn layouts")

    # Read the drawn layouts into the same cells, by name
    for gds in arguments.gds:
        layout.read(gds)
        print(f"merge_gds: read {gds}")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Stop on a used cell without a drawn layout
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for name, index in masters.items():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(name)):
            empty.append(name)
    if empty:
        sys.exit(f"merge_gds: no drawn layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"merge_gds: {len(layout.top_cells())} top cells, not one")

    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
