# Routing trial block layout into the top's GDS

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.top_gds)
    target = layout.cell(arguments.block)
    if target is None or not target.is_empty():
        sys.exit(f"block_gds: {arguments.top_gds} has no empty cell {arguments.block} to fill")

    # Copy the block's whole tree under the empty cell; its cells take new names where the top has the same
    # ones, so that no kit cell gets the block's copy of its shapes on top of its own
    block_layout = db.Layout()
    block_layout.read(arguments.block_gds)
    source = block_layout.cell(arguments.block)
    if source is None:
        sys.exit(f"block_gds: no cell {arguments.block} in {arguments.block_gds}")
    if abs(block_layout.dbu - layout.dbu) > 1e-9:
        sys.exit(f"block_gds: database units differ, {block_layout.dbu} against {layout.dbu}")
    target.copy_tree(source)
    print(f"block_gds: {arguments.block} from {arguments.block_gds}, {source.hierarchy_levels()} levels")

    if len(layout.top_cells()) != 1:
        sys.exit(f"block_gds: {len(layout.top_cells())} top cells, not one")
    layout.write(arguments.out)
    print(f"block_gds: wrote {arguments.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
