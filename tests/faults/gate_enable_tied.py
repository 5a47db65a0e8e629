# Deliberate test fault: one clock gate's enable tied to 1, so its group is clocked in every cycle
import os
import re
import sys
from pathlib import Path

instance = sys.argv[1] if len(sys.argv) > 1 else "u_write_gate"
gate = re.compile(r"\brcw_clock_gate\s+" + re.escape(instance) + r"\s*\((.*?)\);", re.S)
sites = [(path, match) for path in sorted(Path("rtl").glob("*.sv")) for match in gate.finditer(path.read_text())]
if len(sites) != 1:
    sys.exit(f"expected one rcw_clock_gate {instance} in rtl/, found {len(sites)}")

path, match = sites[0]
text = path.read_text()
pins, count = re.subn(r"\.enable\s*\(([^;]*?)\)(\s*,)", r".enable      (1'b1)\2", match.group(1), count=1)
if count != 1:
    sys.exit(f"{path}: {instance} has no enable connection")

# Written beside the file and moved over it, so a linked file is never written through
damaged = path.with_name(path.name + ".fault")
damaged.write_text(text[:match.start(1)] + pins + text[match.end(1):])
os.replace(damaged, path)
print(f"{path}: enable of {instance} tied to 1'b1")
