# Deliberate test fault: one expected scan-out bit of a middle pattern flipped in the STIL
import os
import re
import sys
from pathlib import Path

stil = Path("build/atpg/patterns.stil")
text = stil.read_text()

# The unload of pattern i sits in the scan call that follows the annotation of pattern i + 1
marks = list(re.finditer(r"Ann \{\* pattern (\d+) \*\}", text))
if len(marks) < 3:
    sys.exit(f"{stil}: {len(marks)} patterns, too few to pick a middle one")
middle = len(marks) // 2
call = re.compile(r'Call "load_unload" \{(.*?)\}', re.S).search(text, marks[middle].end())
if not call:
    sys.exit(f"{stil}: no scan call after pattern {marks[middle].group(1)}")

# First strobed bit of the first chain that has one
strobe = None
for data in re.finditer(r'"(c\d+)_so" = ([LHX]+);', call.group(1)):
    found = re.search(r"[LH]", data.group(2))
    if found:
        strobe = (data.group(1), call.start(1) + data.start(2) + found.start(), found.start())
        break
if strobe is None:
    sys.exit(f"{stil}: the unload of pattern {int(marks[middle].group(1)) - 1} has no strobed bit")

chain, position, cycle = strobe
flipped = "H" if text[position] == "L" else "L"

# Written beside the file and moved over it, so a linked file is never written through
damaged = stil.with_name(stil.name + ".fault")
damaged.write_text(text[:position] + flipped + text[position + 1:])
os.replace(damaged, stil)
print(f"{stil}: unload of pattern {int(marks[middle].group(1)) - 1}, {chain} shift cycle {cycle}: "
      f"expected {text[position]} changed to {flipped}")
