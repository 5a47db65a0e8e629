# Deliberate test fault: the pwr_down_ack register is fed from its own output, so reset never sets it and it stays unknown
import os
import re
import sys
from pathlib import Path

netlist = Path("build/pnr/final.v")
text = netlist.read_text()

flop = re.search(r"\b(sg13g2_\w*df\w+) (\\u_ao\.u_power\.pwr_down_ack\S*) +\((.*?)\);", text, re.S)
if flop is None:
    sys.exit("no pwr_down_ack register in the netlist")
output = re.search(r"\.Q\(([^()]*)\)", flop.group(3))
pins, count = re.subn(r"\.D\([^()]*\)", lambda _: f".D({output.group(1)})", flop.group(3))
if output is None or count != 1:
    sys.exit(f"{flop.group(2)} has no D or Q pin")

# Written beside the file and moved over it, so a linked netlist is never written through
damaged = netlist.with_name(netlist.name + ".fault")
damaged.write_text(text[:flop.start(3)] + pins + text[flop.end(3):])
os.replace(damaged, netlist)
print(f"{flop.group(2)} ({flop.group(1)}): D fed from its own Q, {output.group(1).strip()}")
