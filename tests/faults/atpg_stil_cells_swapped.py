# Deliberate test fault: two neighbouring scan cells of one chain swapped in the STIL view
import os
import re
import sys
from pathlib import Path

stil = Path("build/atpg/patterns.stil")
text = stil.read_text()

# The first two cells listed in chain c1
chain = re.search(r'ScanChain "c1" \{.*?ScanCells\s+(!?"[^"]+")\s+(!?"[^"]+")', text, re.S)
if not chain:
    sys.exit(f"{stil}: no chain c1 with two scan cells")
first, second = chain.group(1), chain.group(2)

# Written beside the file and moved over it, so a linked file is never written through
damaged = stil.with_name(stil.name + ".fault")
damaged.write_text(text[:chain.start(1)] + second + text[chain.end(1):chain.start(2)] + first + text[chain.end(2):])
os.replace(damaged, stil)
print(f"{stil}: chain c1 lists {second} before {first}")
