# Windows of the drc deck that an ECO's changed nets cross, and which runs drew them
#   python3 scripts/measure/eco_windows.py DEF NETS OUT...
# DEF is the ECO's routed layout, NETS its list of changed nets (one a line,
# DEF escapes allowed), each OUT the --out folder of a signoff run with the
# drc check. A net's windows are those that its routed segments and vias
# reach, on the 10 um grid of scripts/drc_windows.py. Prints each net's
# windows, then each crossed window with the runs that drew it. Exits 1 when
# a crossed window was drawn by no run, and fails when a listed net has no
# routing in the DEF.
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from drc_windows import drawn_windows  # noqa: E402

if len(sys.argv) < 4:
    sys.exit("usage: eco_windows.py DEF NETS OUT...")
def_path, nets_path, outs = sys.argv[1], sys.argv[2], sys.argv[3:]
names = [name.replace("\\", "") for name in open(nets_path).read().split()]
if not names:
    sys.exit(f"FAIL eco windows: no net in {nets_path}")
text = open(def_path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
start = text.find("\nNETS ")
if not units or not die or start < 0:
    sys.exit(f"FAIL eco windows: {def_path} has no units, die area or NETS section")
dbu = int(units.group(1))
x0, y0, x1, y1 = map(int, die.groups())
width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
columns, rows = math.ceil(width / 10.0), math.ceil(height / 10.0)
column_width, row_height = width / columns, height / rows
nets = text[start:text.index("END NETS", start)]

crossed = {}
for statement in nets.split(";"):
    match = re.match(r"\s*-\s+(\S+)", statement)
    if not match or match.group(1).replace("\\", "") not in names:
        continue
    name = match.group(1).replace("\\", "")
    windows = set()
    # each ROUTED or NEW part is a path of points; * repeats a coordinate
    for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        points, last = [], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(last)
        for a, b in zip(points, points[1:] or points):
            xa, xb = sorted((a[0], b[0]))
            ya, yb = sorted((a[1], b[1]))
            for column in range(int((xa - x0) / dbu // column_width), int((xb - x0) / dbu // column_width) + 1):
                for row in range(int((ya - y0) / dbu // row_height), int((yb - y0) / dbu // row_height) + 1):
                    windows.add((column, row))
    crossed[name] = windows
    print(f"{name}: {' '.join(f'c{c}r{r}' for c, r in sorted(windows)) or 'no routed segment'}")

missing = [name for name in names if name not in crossed]
if missing:
    sys.exit(f"FAIL eco windows: {len(missing)} listed nets are not in {def_path}: {' '.join(missing[:5])}")

drawn = {}
for out in outs:
    drc_columns, drc_rows, windows = drawn_windows(out)
    if (drc_columns, drc_rows) != (columns, rows):
        sys.exit(f"FAIL eco windows: {out} cuts the die {drc_columns} x {drc_rows}, the DEF {columns} x {rows}")
    for window in windows:
        drawn.setdefault(window, []).append(os.path.basename(os.path.normpath(out)))

every = sorted(set().union(*crossed.values()))
undrawn = [window for window in every if window not in drawn]
for column, row in every:
    runs = drawn.get((column, row), [])
    print(f"column {column:2d} row {row:2d}: {', '.join(runs) if runs else 'never drawn'}")
print(f"{len(crossed)} nets cross {len(every)} windows; {len(every) - len(undrawn)} drawn by {len(outs)} runs")
if undrawn:
    print(f"FAIL eco windows: never drawn: {' '.join(f'column {c} row {r}' for c, r in undrawn)}")
    sys.exit(1)
