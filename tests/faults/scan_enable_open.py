# Deliberate test fault: one PD_CUBE scan flop loses its scan enable, so its chain takes functional data while shifting
import os
import re
import sys
from pathlib import Path

netlist = Path("build/pnr/final.v")
text = netlist.read_text()

# The lowest bit of the read response register
flops = re.finditer(r"\b(sg13g2_sdf\w+) (\\u_cube\.u_read\.dop_rsp_data\[(\d+)\]\S*) +\((.*?)\);", text, re.S)
flop = min(flops, key=lambda match: int(match.group(3)), default=None)
if flop is None:
    sys.exit("no scan flop of the read response in the netlist")

pins, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", flop.group(4))
if count != 1:
    sys.exit(f"{flop.group(2)} has no SCE pin")

# Written beside the file and moved over it, so a linked netlist is never written through
damaged = netlist.with_name(netlist.name + ".fault")
damaged.write_text(text[:flop.start(4)] + pins + text[flop.end(4):])
os.replace(damaged, netlist)
print(f"{flop.group(2)} ({flop.group(1)}): scan enable tied to 0")
