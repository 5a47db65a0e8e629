# Deliberate test fault: one clamp of a group (read data by default) has its enable tied off, so it passes PD_CUBE's unknowns while isolated
import os
import re
import sys
from pathlib import Path

group = sys.argv[1] if len(sys.argv) > 1 else "gen_dop_rsp_data"
netlist = Path("build/pnr/final.v")
text = netlist.read_text()

# The clamp of the group's lowest bit, a gate whose second input is the isolation enable
clamps = re.finditer(r"\b(sg13g2_(and2|or2)_\d+) (\\u_iso\." + group + r"\[(\d+)\]\.u_clamp\S*) +\((.*?)\);", text, re.S)
clamp = min(clamps, key=lambda match: int(match.group(4)), default=None)
if clamp is None:
    sys.exit(f"no {group} clamp in the netlist")

# An AND clamp passes its data with the enable at 1, an OR clamp with it at 0
held = "1'b1" if clamp.group(2) == "and2" else "1'b0"
pins, count = re.subn(r"\.B\([^()]*\)", f".B({held})", clamp.group(5))
if count != 1:
    sys.exit(f"{clamp.group(3)} has no B pin")

# Written beside the file and moved over it, so a linked netlist is never written through
damaged = netlist.with_name(netlist.name + ".fault")
damaged.write_text(text[:clamp.start(5)] + pins + text[clamp.end(5):])
os.replace(damaged, netlist)
print(f"{clamp.group(3)} ({clamp.group(1)}): enable tied to {held}")
