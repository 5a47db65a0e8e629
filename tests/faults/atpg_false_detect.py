# Deliberate test fault: a fault that no pattern detects called detected in the fault list
import csv
import os
import sys
from pathlib import Path

faults = Path("build/atpg/faults.tsv")
lines = faults.read_text().splitlines(keepends=True)
comments = [line for line in lines if line.startswith("#")]
rows = list(csv.DictReader([line for line in lines if not line.startswith("#")], delimiter="\t"))
if not rows:
    sys.exit(f"{faults}: no faults")

# A fault seen only at a bank input, which no strobe can show, credited to a middle pattern
patterns = sorted({int(row["pattern"]) for row in rows if row["class"] == "DT"})
chosen = next((row for row in rows if row["class"] == "AU" and row["cause"] == "bank_input"), None)
if chosen is None or not patterns:
    sys.exit(f"{faults}: no AU fault of cause bank_input, or no DT fault")
pattern = patterns[len(patterns) // 2]
chosen["class"] = "DT"
chosen["pattern"] = str(pattern)

# Written beside the file and moved over it, so a linked file is never written through
damaged = faults.with_name(faults.name + ".fault")
with open(damaged, "w", newline="") as handle:
    handle.writelines(comments)
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
os.replace(damaged, faults)
faults.with_name("planted_ids.txt").write_text(chosen["id"] + "\n")
print(f"{faults}: AU fault {chosen['id']} {chosen['site']} stuck-at {chosen['stuck']} relabelled DT by pattern {pattern}, "
      f"id written to {faults.with_name('planted_ids.txt')}")
