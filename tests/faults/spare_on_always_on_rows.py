# Deliberate test fault: one PD_CUBE spare is moved onto PD_AO rows of the west region
import os
import re
import sys
from pathlib import Path

layout = Path("build/pnr/final.def")
text = layout.read_text()

placed = re.compile(r"^(\s*- (spare_cube_\d+_(?!tie)\w+) (\S+) \+ FIXED \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)", re.M)
spare = next(placed.finditer(text), None)
if spare is None:
    sys.exit("no FIXED PD_CUBE spare in the layout")

# The PD_AO row of the west region nearest the middle of the die
rows = [(name, int(x), int(y), orient, int(step)) for name, x, y, orient, step
        in re.findall(r"^ROW (PD_AO_\d+) \S+ (-?\d+) (-?\d+) (\w+) DO \d+ BY \d+ STEP (\d+) ", text, re.M)]
if not rows:
    sys.exit("no PD_AO rows in the layout")
west = min(row[1] for row in rows)
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
name, x, y, orient, step = min((row for row in rows if row[1] == west), key=lambda row: abs(row[2] - die[3] // 2))
x += 4 * step

entry = f"{spare.group(1)}{x} {y}{spare.group(6)}{orient}{spare.group(8)}"
damaged = layout.with_name(layout.name + ".fault")
damaged.write_text(text[:spare.start()] + entry + text[spare.end():])
os.replace(damaged, layout)
print(f"{spare.group(2)} ({spare.group(3)}): moved from ({spare.group(4)} {spare.group(5)}) to ({x} {y}) on row {name}")
