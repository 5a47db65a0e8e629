# Deliberate test fault: one PD_CUBE gate without a hierarchical name is left out of the hand-off UPF's PD_CUBE list, so it falls to PD_AO
import os
import re
import sys
from pathlib import Path

upf = Path("build/views/gyantse_rcw_flat.upf")
text = upf.read_text()

elements = re.search(r"^create_power_domain PD_CUBE .*?-elements \{\n(.*?)^\}", text, re.M | re.S)
if elements is None:
    sys.exit(f"no PD_CUBE element list in {upf}")

# The first gate that synthesis named, such as _16450_
gate = next(re.finditer(r"^  (_\d+_)\n", elements.group(1), re.M), None)
if gate is None:
    sys.exit(f"no gate without a hierarchical name in the PD_CUBE list of {upf}")

# Written beside the file and moved over it, so a linked file is never written through
start = elements.start(1) + gate.start()
end = elements.start(1) + gate.end()
damaged = upf.with_name(upf.name + ".fault")
damaged.write_text(text[:start] + text[end:])
os.replace(damaged, upf)
print(f"{gate.group(1)}: left out of the PD_CUBE list of {upf}")
