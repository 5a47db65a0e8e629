# Deliberate test fault: two faults that a scan pattern detects are filed as untestable, one RE and one AU
import os
import sys
from pathlib import Path

faults = Path(sys.argv[1] if len(sys.argv) > 1 else "build/atpg/faults.tsv")
lines = faults.read_text().splitlines(keepends=True)
header = next((number for number, line in enumerate(lines) if not line.startswith("#")), None)
if header is None:
    sys.exit(f"{faults} has no header line")
columns = lines[header].rstrip("\n").split("\t")

# The two lowest ids with a detecting pattern, on instance pins
detected = [number for number in range(header + 1, len(lines))
            if lines[number].split("\t")[columns.index("class")] == "DT" and "/" in lines[number].split("\t")[1]][:2]
if len(detected) < 2:
    sys.exit(f"{faults} holds fewer than two detected faults")

# The AU copy keeps its cause, which no true AU claim carries, so the sample spread over causes takes it
for number, (kind, cause) in zip(detected, (("RE", "redundant_sat"), ("AU", None))):
    fields = lines[number].rstrip("\n").split("\t")
    row = dict(zip(columns, fields))
    fields[columns.index("class")] = kind
    fields[columns.index("cause")] = cause or row["cause"]
    fields[columns.index("pattern")] = "-"
    lines[number] = "\t".join(fields) + "\n"
    print(f"fault {row['id']} {row['site']} s-a-{row['stuck']}: DT (pattern {row['pattern']}) filed as {kind}")

# Written beside the file and moved over it, so a linked file is never written through
damaged = faults.with_name(faults.name + ".fault")
damaged.write_text("".join(lines))
os.replace(damaged, faults)
