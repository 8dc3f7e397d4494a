#!/usr/bin/env python3
# usage: scripts/views_readback_gds.py VIEWS_DIR
import sys
from pathlib import Path

import klayout.db

views = Path(sys.argv[1])
record = views / "readback.txt"
failures = 0


def note(status, message):
    global failures
    if status == "FAIL":
        failures += 1
    line = f"{status} {message}"
    print(line)
    with open(record, "a") as stream:
        stream.write(line + "\n")


design = {}
try:
    for line in open(views / "readback" / "design.txt"):
        name, value = line.split()
        design[name] = float(value)
    die = klayout.db.DBox(0, 0, design["die_width"], design["die_height"])
except (OSError, KeyError, ValueError) as error:
    note("FAIL", f"martos_tlb.gds cannot be judged without the die from the database: {error}")
    sys.exit(1)

layout = klayout.db.Layout()
try:
    layout.read(str(views / "martos_tlb.gds"))
except RuntimeError as error:
    note("FAIL", f"martos_tlb.gds cannot be read: {str(error).splitlines()[0]}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
cell = layout.cell("martos_tlb")
if cell is None:
    note("FAIL", f"martos_tlb.gds has no cell martos_tlb (top cells: {', '.join(tops)})")
elif tops != ["martos_tlb"]:
    note("FAIL", f"martos_tlb.gds has top cells {', '.join(tops)}, not martos_tlb alone")
else:
    note("pass", f"martos_tlb.gds has martos_tlb as its only top cell, over {layout.cells()} cells")

# the stream's grid is 0.25 nm, so the box must match the die exactly
if cell is not None:
    box = cell.dbbox()
    shown = f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um"
    if box == die:
        note("pass", f"martos_tlb.gds bounding box {shown} equals the die")
    else:
        note("FAIL", f"martos_tlb.gds bounding box {shown} differs from the die 0 0 {die.right:.3f} {die.top:.3f} um")

sys.exit(1 if failures else 0)
