# Deliberate test fault: one always-on buffer is moved onto PD_CUBE rows
import os
import re
import sys
from pathlib import Path

layout = Path("build/pnr/final.def")
text = layout.read_text()

groups = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
always_on = re.search(r"^\s*- PD_AO (.*?)\+ REGION PD_AO", groups.group(1), re.M | re.S) if groups else None
if always_on is None:
    sys.exit("no PD_AO group in the layout")
members = set(always_on.group(1).split())

# The first PD_AO buffer without a hierarchical name, whose domain comes from what it drives
placed = re.compile(r"^(\s*- (\S+) (sg13g2_buf_\d+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)", re.M)
buffer = next((match for match in placed.finditer(text)
               if match.group(2) in members and not match.group(2).startswith("u_")), None)
if buffer is None:
    sys.exit("no PD_AO buffer without a hierarchical name")

# Middle of the core, on a site and a row, which lies in the center band of PD_CUBE
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
site, row, core_y = 480, 3780, 11340
x = (die[2] // 2) // site * site
index = (die[3] // 2 - core_y) // row
y = core_y + index * row
orient = "N" if index % 2 == 0 else "FS"

entry = f"{buffer.group(1)}{x} {y}{buffer.group(6)}{orient}{buffer.group(8)}"
damaged = layout.with_name(layout.name + ".fault")
damaged.write_text(text[:buffer.start()] + entry + text[buffer.end():])
os.replace(damaged, layout)
print(f"{buffer.group(2)} ({buffer.group(3)}): moved from ({buffer.group(4)} {buffer.group(5)}) to ({x} {y})")
