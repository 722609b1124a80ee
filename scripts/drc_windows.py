# Windows that sign-off's drc check drew: python3 scripts/drc_windows.py OUT...
# Each OUT is the --out folder of a signoff run with the drc check. The
# die is cut into ceil(width / 10 um) by ceil(height / 10 um) windows (17 by
# 13, 221, for ec_thp). A window file keeps the die's outline layer and the
# shapes of the cells and wires that reach into the window, so its window is
# found from the median centre of its layers' boxes, leaving out any layer
# wider or taller than 30 um. Prints each run's count, the windows that more
# than one run drew, and the union.
import glob
import math
import os
import statistics
import sys

import klayout.db as kdb


def drawn_windows(out):
    """(columns, rows, {(column, row)}) of the windows that one run drew."""
    files = sorted(glob.glob(os.path.join(out, "drc", "window*.gds")))
    if not files:
        sys.exit(f"FAIL drc windows: no drc/window*.gds in {out}")
    drawn = set()
    for name in files:
        layout = kdb.Layout()
        layout.read(name)
        top = layout.top_cell()
        die = top.dbbox()
        columns, rows = math.ceil(die.width() / 10.0), math.ceil(die.height() / 10.0)
        xs, ys = [], []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box.width() > 30 or box.height() > 30:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"FAIL drc windows: no layer of {name} fits a window")
        column = int(statistics.median(xs) // (die.width() / columns))
        row = int(statistics.median(ys) // (die.height() / rows))
        drawn.add((column, row))
    if len(drawn) != len(files):
        sys.exit(f"FAIL drc windows: {out} has {len(files)} window files for {len(drawn)} windows")
    return columns, rows, drawn


def main(outs):
    union = {}
    for out in outs:
        columns, rows, drawn = drawn_windows(out)
        print(f"{out}: {len(drawn)} windows")
        for window in drawn:
            union.setdefault(window, []).append(out)
    shared = sum(1 for runs in union.values() if len(runs) > 1)
    print(f"windows drawn by more than one run: {shared}")
    print(f"windows drawn in all: {len(union)} of {columns * rows}")

    # map of the die, north row first: number of runs that drew each window, . for none
    for row in reversed(range(rows)):
        cells = []
        for column in range(columns):
            count = len(union.get((column, row), []))
            cells.append("." if count == 0 else str(min(count, 9)))
        print(f"row {row:2d}  " + " ".join(cells))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py OUT...")
    main(sys.argv[1:])
