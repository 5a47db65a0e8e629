# Deliberate test fault: the capture case loses its output strobes, so every output port is unconstrained
import os
import re
import sys
from pathlib import Path

path = Path("constraints/gyantse_rcw_capture.sdc")
text, count = re.subn(r"^set_output_delay .*\n", "", path.read_text(), flags=re.M)
if count != 2:
    sys.exit(f"{path}: expected two output delays, found {count}")

# Written beside the file and moved over it, so a linked file is never written through
damaged = path.with_name(path.name + ".fault")
damaged.write_text(text)
os.replace(damaged, path)
print(f"{path}: output delays removed")
