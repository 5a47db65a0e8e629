# Deliberate test fault: a buffer drives dop_req_ready from pwr_down_req, a path from an input port to an output port
import os
import re
import sys
from pathlib import Path

placed = Path("build/pnr/place.def")
text = placed.read_text()

# A buffer beside the clamp that drives the port
clamp = re.search(r"\n    - (u_iso\.u_clamp_dop_req_ready\.gen_low\.u_cell) sg13g2_and2_1 \+ \w+ \( (\d+) (\d+) \) (\w+) ;", text)
if clamp is None:
    sys.exit("no placed clamp on dop_req_ready in the DEF")
count = re.search(r"\nCOMPONENTS (\d+) ;", text)
text = (text[:count.start()] + f"\nCOMPONENTS {int(count.group(1)) + 1} ;" + text[count.end():clamp.end()]
        + f"\n    - fault_buffer sg13g2_buf_1 + PLACED ( {clamp.group(2)} {clamp.group(3)} ) {clamp.group(4)} ;"
        + text[clamp.end():])

# The buffer takes the request and drives the port in place of the clamp
nets = text.index("\nNETS ")
port_net = re.compile(r"\( u_iso\.u_clamp_dop_req_ready\.gen_low\.u_cell X \)")
request_net = re.compile(r"(\n    - pwr_down_req \( PIN pwr_down_req \))")
if not port_net.search(text, nets) or not request_net.search(text, nets):
    sys.exit("the nets of dop_req_ready or pwr_down_req are missing from the DEF")
text = text[:nets] + port_net.sub("( fault_buffer X )", text[nets:], count=1)
text = text[:nets] + request_net.sub(r"\1 ( fault_buffer A )", text[nets:], count=1)

# Written beside the old file and moved over it, so that a file linked to another build
# folder is never written through
damaged = placed.with_name(placed.name + ".fault")
damaged.write_text(text)
os.replace(damaged, placed)
print("dop_req_ready now comes from a buffer on pwr_down_req")
