# Deliberate test fault: one PD_CUBE spare input is taken off its tie net, so it floats
import os
import re
import sys
from pathlib import Path

layout = Path("build/pnr/final.def")
text = layout.read_text()

nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
tie_net = re.search(r"^\s*- (spare_cube_\d+_tie_\d+) (.*?)\+", nets.group(1), re.M | re.S) if nets else None
if tie_net is None:
    sys.exit("no PD_CUBE spare tie net in the layout")

# The first load on the net, which is a spare input
load = next((match for match in re.finditer(r"\( (\S+) (\S+) \) ?", tie_net.group(2))
             if "_tielo_" not in match.group(1)), None)
if load is None:
    sys.exit(f"{tie_net.group(1)} holds no spare input")

start = nets.start(1) + tie_net.start(2) + load.start()
end = nets.start(1) + tie_net.start(2) + load.end()
damaged = layout.with_name(layout.name + ".fault")
damaged.write_text(text[:start] + text[end:])
os.replace(damaged, layout)
print(f"{load.group(1)} {load.group(2)}: taken off {tie_net.group(1)}")
