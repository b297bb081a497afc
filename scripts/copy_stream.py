#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def cell_tree(path, name):
    """The layout of path with only the cell name and the cells below it."""
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"copy-stream: FAIL: no cell {name} in {path}")
    keep = set(cell.called_cells()) | {cell.cell_index()}
    others = [index for index in range(layout.cells()) if layout.is_valid_cell_index(index) and index not in keep]
    if others:
        layout.delete_cells(others)

    # The merge names a block's own cells after the block (bfe_copy_VIA_VIA12), the block's own
    # stream without the prefix.
    for index in cell.called_cells():
        if layout.cell(index).name.startswith(f"{name}_"):
            layout.rename_cell(index, layout.cell(index).name[len(name) + 1:])

    # Layers that only the rest of a merged layout draws on would count as differences.
    for layer in list(layout.layer_indexes()):
        if all(layout.cell(index).shapes(layer).is_empty() for index in keep):
            layout.delete_layer(layer)
    return layout, layout.cell(name)


def shape_count(layout, cell):
    count = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        for layer in layout.layer_indexes():
            count += layout.cell(index).shapes(layer).size()
    return count


def compare(arguments):
    reference, reference_cell = cell_tree(arguments.reference, arguments.cell)
    failed = False
    for path in arguments.layout:
        layout, cell = cell_tree(path, arguments.cell)
        # The merge leaves out the instance names that a block's stream keeps as properties.
        equal = db.LayoutDiff().compare(reference_cell, cell, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.NoProperties)
        summary = (f"{arguments.cell} in {path}: {len(cell.called_cells()) + 1} cells, {shape_count(layout, cell)} shapes; "
                   f"in {arguments.reference}: {len(reference_cell.called_cells()) + 1} cells, "
                   f"{shape_count(reference, reference_cell)} shapes")
        if equal:
            print(f"copy-stream: equal: {summary}")
        else:
            print(f"copy-stream: FAIL: differs: {summary}")
            failed = True
    print("copy-stream: FAIL" if failed else "copy-stream: PASS")
    return 1 if failed else 0


# The bad input: the first shape of the cell itself moved east by the given distance.
def move(arguments):
    layout = db.Layout()
    layout.read(arguments.input)
    cell = layout.cell(arguments.cell)
    if cell is None:
        sys.exit(f"copy-stream: no cell {arguments.cell} in {arguments.input}")
    shift = db.Trans(int(round(arguments.distance / layout.dbu)), 0)
    layer = next((layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()), None)
    if layer is None:
        sys.exit(f"copy-stream: {arguments.cell} has no shape of its own in {arguments.input}")
    shape = next(iter(cell.shapes(layer).each()))
    shape.transform(shift)
    layout.update()
    layout.write(arguments.output)
    print(f"copy-stream: moved a shape of {arguments.cell} on {layout.get_info(layer)} by {arguments.distance} um")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare a cell's layout in GDS files with a reference stream.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--reference", required=True)
    check.add_argument("--cell", required=True)
    check.add_argument("layout", nargs="+")
    check.set_defaults(run=compare)
    bad = commands.add_parser("move")
    bad.add_argument("--cell", required=True)
    bad.add_argument("--distance", type=float, default=0.054)
    bad.add_argument("input")
    bad.add_argument("output")
    bad.set_defaults(run=move)
    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
