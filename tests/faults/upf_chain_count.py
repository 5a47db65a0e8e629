# Deliberate test fault: the UPF counts one scan chain fewer than the scan ports have
import re
import sys
from pathlib import Path

upf = Path("upf/gyantse_rcw.upf")
text, count = re.subn(r"^set scan_chains (\d+)$", lambda match: f"set scan_chains {int(match.group(1)) - 1}",
                      upf.read_text(), flags=re.M)
if count != 1:
    sys.exit("no scan_chains line in the UPF")
upf.write_text(text)
print("UPF scan_chains lowered by one")
