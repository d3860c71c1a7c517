import sys

import klayout.db as db

TOP = "obr_top"
BLOCK = "obr_part"
COPIES = 8


# The top's GDS is handed over merged: one top cell, and the partition's own
# shapes under its eight instances rather than an empty cell from the LEF.
def main():
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [TOP]:
        failures.append("%d top cells (%s), expected %s alone" % (len(tops), ", ".join(tops[:3]), TOP))
    block = layout.cell(BLOCK)
    shapes = 0
    children = 0
    copies = 0
    if block is None:
        failures.append("no cell %s" % BLOCK)
    else:
        shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
        children = block.child_cells()
        if shapes == 0 or children == 0:
            failures.append("cell %s holds %d shapes and %d child cells" % (BLOCK, shapes, children))
        top = layout.cell(TOP)
        if top is not None:
            copies = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
            if copies != COPIES:
                failures.append("%d instances of %s in %s, expected %d" % (copies, BLOCK, TOP, COPIES))
    print("HANDOFF gds: %s, %d cells, top %s, %s with %d shapes and %d child cells, %d instances"
          % (path, layout.cells(), ", ".join(tops[:3]), BLOCK, shapes, children, copies))
    for failure in failures:
        print("HANDOFF FAIL: %s: %s" % (path, failure))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
