"""Mamore-SOVA read-back of the GDS view"""

import re
import sys

import klayout.db as db

gds, lef, summary = sys.argv[1:4]

# Read the abstract's name and size
with open(lef) as channel:
    text = channel.read()
macro = re.search(r"^MACRO (\S+)", text, re.M)
size = re.search(r"^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
if not macro or not size:
    sys.exit(f"{lef} has no MACRO with a SIZE")
name = macro.group(1)
width, height = float(size.group(1)), float(size.group(2))

# Read the layout
print(f"reading {gds}", flush=True)
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    sys.exit(f"{gds} has top cells {tops}, not {name} alone")
top = layout.cell(name)
box = top.dbbox()
print(f"top cell {name}: {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})")

# Compare the extent with the abstract
# Cells and wires stay inside the outline, so the layout must not reach past it.
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    sys.exit(f"{gds} reaches past the outline of {lef} ({width} x {height} um)")

# Count the instances of each macro and the cells without shapes
# The SRAMs are drawn as empty cells in the kit, and every other cell must have
# shapes.
masters = {}
for instance in top.each_inst():
    master = instance.cell.name
    masters[master] = masters.get(master, 0) + 1
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram"))
if empty:
    sys.exit(f"{gds} has {len(empty)} cells without shapes, first {empty[0]}")
sram = {master: count for master, count in masters.items() if master.startswith("fakeram")}
lines = [
    f"GDS top cell {name}, {box.width():.3f} x {box.height():.3f} um, inside the abstract's {width} x {height} um",
    f"{sum(masters.values())} instances of {len(masters)} cells, SRAMs {', '.join(f'{master} {count}' for master, count in sorted(sram.items()))}",
]
print("\n".join(lines))
with open(summary, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"wrote {summary}")
