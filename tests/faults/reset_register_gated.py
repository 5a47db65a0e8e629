# Deliberate test fault: a register with a reset is clocked through a gate that stays closed in reset
import os
import re
import sys
from pathlib import Path

netlist = Path("build/pnr/final.v")
text = netlist.read_text()

# Bank 0's compare fail register, moved below bank 0's group register gate, whose enable resets to 0
scope = r"\\u_cube\.u_banks\.gen_group\[0\]\.gen_slice\[0\]\."
gate = re.search(r"\bsg13g2_slgcp_\d " + scope + r"u_dout_gate\S* +\(.*?\.GCLK\(([^()]*)\)", text, re.S)
flop = re.search(r"\b(sg13g2_\w*df\w+) (" + scope + r"fail\$\S*) +\((.*?)\);", text, re.S)
if gate is None or flop is None:
    sys.exit(f"no group register gate or compare fail register of bank 0 in {netlist}")

pins, count = re.subn(r"\.CLK\([^()]*\)", f".CLK({gate.group(1)})", flop.group(3))
if count != 1:
    sys.exit(f"{flop.group(2)} has no CLK pin")

# Written beside the file and moved over it, so a linked netlist is never written through
damaged = netlist.with_name(netlist.name + ".fault")
damaged.write_text(text[:flop.start(3)] + pins + text[flop.end(3):])
os.replace(damaged, netlist)
print(f"{flop.group(2)} ({flop.group(1)}): clocked from {gate.group(1)}, the gated clock of bank 0's group register")
