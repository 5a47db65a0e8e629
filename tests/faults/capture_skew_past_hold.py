# Deliberate test fault: the capture case's tester skew raised to 3.0 ns, far past the hold margin between the clocks
import os
import re
import sys
from pathlib import Path

skew = sys.argv[1] if len(sys.argv) > 1 else "3.0"
path = Path("constraints/gyantse_rcw_capture.sdc")
text, count = re.subn(r"^set tester_skew[ \t]+\S+[ \t]*$", f"set tester_skew {skew}", path.read_text(), flags=re.M)
if count != 1:
    sys.exit(f"{path}: expected one tester skew, found {count}")

# Written beside the file and moved over it, so a linked file is never written through
damaged = path.with_name(path.name + ".fault")
damaged.write_text(text)
os.replace(damaged, path)
print(f"{path}: tester skew {skew} ns")
