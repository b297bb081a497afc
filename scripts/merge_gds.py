#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def lef_macros(lef_files):
    names = set()
    for lef in lef_files:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def read_def(def_file, lef_files, technology_file):
    technology = db.Technology()
    technology.load(str(technology_file))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in lef_files]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def copy_cell(target, source, source_index, copies, library_names, prefix):
    """Copies a cell tree of source into target and returns the target cell's index."""
    if source_index in copies:
        return copies[source_index]
    cell = source.cell(source_index)
    if cell.name in library_names and target.has_cell(cell.name):
        copies[source_index] = target.cell(cell.name).cell_index()
        return copies[source_index]
    name = cell.name if cell.name in library_names else f"{prefix}_{cell.name}"
    copy = target.create_cell(name)
    copies[source_index] = copy.cell_index()
    for layer in source.layer_indexes():
        if not cell.shapes(layer).is_empty():
            copy.shapes(target.layer(source.get_info(layer))).insert(cell.shapes(layer))
    for instance in cell.each_inst():
        child = copy_cell(target, source, instance.cell_index, copies, library_names, prefix)
        array = instance.cell_inst.dup()
        array.cell_index = child
        copy.insert(array)
    return copy.cell_index()


def merge_block(layout, block_gds, library_names):
    block = db.Layout()
    block.read(str(block_gds))
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"merge_gds: {block_gds} has a database unit of {block.dbu}, the DEF {layout.dbu}")
    block_top = block.top_cell()
    if not layout.has_cell(block_top.name):
        sys.exit(f"merge_gds: the DEF places no block {block_top.name}")
    target = layout.cell(block_top.name)
    copies = {block_top.cell_index(): target.cell_index()}
    for layer in block.layer_indexes():
        target.shapes(layout.layer(block.get_info(layer))).insert(block_top.shapes(layer))
    for instance in block_top.each_inst():
        child = copy_cell(layout, block, instance.cell_index, copies, library_names, block_top.name)
        array = instance.cell_inst.dup()
        array.cell_index = child
        target.insert(array)
    return block_top.name


# A block's cells other than library cells are renamed after the block, so that its vias cannot
# clash with the top's. A macro with no GDS (the fakeram macros) stays an empty cell.
def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--cell-gds", action="append", default=[])
    parser.add_argument("--block-gds", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.technology)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # The DEF reader draws each macro from its LEF. Those views are cleared for the real layouts.
    macros = lef_macros(args.lef)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()

    library_names = set()
    for gds in args.cell_gds:
        library = db.Layout()
        library.read(gds)
        library_names.update(cell.name for cell in library.each_cell())
        layout.read(gds)
    blocks = [merge_block(layout, gds, library_names) for gds in args.block_gds]

    # Library cells that the design does not place go.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
        if cell_index not in used:
            layout.prune_cell(cell_index, -1)

    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).name in macros and layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
    )
    layout.write(args.output)
    print(f"merge_gds: {args.output}: {len(top.called_cells())} cells under {args.top}, blocks {blocks or 'none'}, "
          f"empty {empty or 'none'}")


if __name__ == "__main__":
    main()
