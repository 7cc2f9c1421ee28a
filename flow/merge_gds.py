#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # READ
    # The LEF files are named here in full, since the technology file's own
    # paths count from the folder of the DEF.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: no cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 2

    # CELLS
    # Each library cell loses its LEF view and takes the kit's layout. Vias
    # that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # A cell takes its layout from the first file that has it. A hardened
    # block's GDS carries its own copies of the kit cells and vias, which
    # would otherwise add their shapes a second time to those already read.
    # Cells still empty are marked as ghost cells, which a read always fills,
    # and every other cell of the same name in a later file is skipped.
    # Ghost cells that stay empty are kept as such, so they are not written.
    ghosts = {cell.cell_index() for cell in layout.each_cell() if cell.is_ghost_cell()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in arguments.gds:
        for cell in layout.each_cell():
            cell.ghost_cell = cell.cell_index() != top.cell_index() and cell.is_empty()
        layout.read(path, merge)
    for cell in layout.each_cell():
        cell.ghost_cell = cell.cell_index() in ghosts and cell.is_empty()

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    # CHECKS
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is not placed", file=sys.stderr)
            errors += 1
        elif cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"merge_gds: {cell.name} has no layout", file=sys.stderr)
                errors += 1
    if errors:
        return 1

    # No time stamps, so an unchanged design streams to the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(arguments.out, save)
    print(f"merge_gds: wrote {arguments.out}, {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
