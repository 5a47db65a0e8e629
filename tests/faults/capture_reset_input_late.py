# Deliberate test fault: rst_n and axi_rst_n arrive 19.5 ns into the capture cycle, just before the pulse
import os
import re
import sys
from pathlib import Path

delay = sys.argv[1] if len(sys.argv) > 1 else "19.5"
path = Path("constraints/gyantse_rcw_capture.sdc")
text, count = re.subn(r"^(set_input_delay -clock tester_drive -max )\S+( \$reset_in)$", rf"\g<1>{delay}\2",
                      path.read_text(), flags=re.M)
if count != 1:
    sys.exit(f"{path}: expected one late input delay on the reset ports, found {count}")

# Written beside the file and moved over it, so a linked file is never written through
damaged = path.with_name(path.name + ".fault")
damaged.write_text(text)
os.replace(damaged, path)
print(f"{path}: reset ports at {delay} ns")
