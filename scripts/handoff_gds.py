import sys

import klayout.db as db


def main():
    gds, level = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(gds)
    print(f"handoff_gds: cells {layout.cells()}")
    print(f"handoff_gds: layers {layout.layers()}")
    print("handoff_gds: top_cells " + " ".join(cell.name for cell in layout.top_cells()))

    top = layout.cell(level)
    if top is None or not top.is_top():
        print("handoff_gds: done")
        return
    print(f"handoff_gds: top {top.name}")

    # An open reference is a cell that the top calls and that holds no
    # shapes and no cells of its own.
    layers = list(layout.layer_indexes())
    for index in sorted(top.called_cells()):
        cell = layout.cell(index)
        empty = all(cell.shapes(layer).is_empty() for layer in layers)
        if empty and cell.child_cells() == 0:
            print(f"handoff_gds: open {cell.name}")
        else:
            print(f"handoff_gds: called {cell.name} {cell.child_cells()}")
    print("handoff_gds: done")


main()
