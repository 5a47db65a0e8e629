#!/usr/bin/env python3
"""Test generator on a tiny netlist with known fault classes, or (--bad) on planted bad inputs."""

import argparse
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
WORK = ROOT / "build" / "atpg_small"


def generate(netlist, out):
    command = [sys.executable, str(ROOT / "dft" / "atpg.py"), "--netlist", str(netlist), "--def", str(HERE / "small.def"),
               "--out", str(out), "--jobs", "2", "--width", "64", "--seed", "1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def read_faults(path):
    rows = []
    header = None
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        rows.append(dict(zip(header, fields)))
    return rows


def compare(rows, expected, stil, length):
    """Differences between a run and the expectations, empty if every one holds."""
    misses = []
    counts = Counter(row["class"] for row in rows)
    for name, number in expected["classes"].items():
        if counts[name] != number:
            misses.append(f"class {name}: {counts[name]} faults, expected {number}")
    causes = Counter(f"{row['class']} {row['cause']}" for row in rows)
    for name, number in expected["causes"].items():
        if causes[name] != number:
            misses.append(f"cause {name}: {causes[name]} faults, expected {number}")
    by_site = {(row["site"], row["stuck"]): row for row in rows}
    for site, stuck, verdict, cause in expected["faults"]:
        row = by_site.get((site, str(stuck)))
        if row is None:
            misses.append(f"{site} stuck-at {stuck} is not in the fault list")
        elif (row["class"], row["cause"]) != (verdict, cause):
            misses.append(f"{site} stuck-at {stuck}: {row['class']} {row['cause']}, expected {verdict} {cause}")
    if len(rows) != sum(expected["classes"].values()):
        misses.append(f"{len(rows)} collapsed faults, expected {sum(expected['classes'].values())}")

    patterns = len(re.findall(r"Ann \{\* pattern \d+ \*\}", stil))
    for row in rows:
        if row["class"] == "DT" and not (row["pattern"].isdigit() and int(row["pattern"]) < patterns):
            misses.append(f"{row['site']} stuck-at {row['stuck']} is DT with pattern {row['pattern']} of {patterns}")
    for name, value in re.findall(r'"(c\d+_s[io])" = ([01LHX]+);', stil):
        if len(value) != length:
            misses.append(f"{name} string of {len(value)} characters, not {length}")
    calls = stil.count('Call "load_unload"')
    if calls != patterns + 3:
        misses.append(f"{calls} load_unload calls for {patterns} patterns")
    return misses


def good_case():
    code, text = generate(HERE / "small.v", WORK / "good")
    if code != 0 or "PASS atpg" not in text:
        print(text)
        print(f"FAIL atpg_small: generator exit {code}")
        return 1
    expected = json.loads((HERE / "expected.json").read_text())
    rows = read_faults(WORK / "good" / "faults.tsv")
    stil = (WORK / "good" / "patterns.stil").read_text()
    misses = compare(rows, expected, stil, expected["length"])
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL atpg_small: {len(misses)} expectations not met")
        return 1
    print(f"PASS atpg_small: {len(rows)} collapsed faults in the expected classes, {len(expected['faults'])} named faults checked")
    return 0


def bad_cases():
    """Each planted fault in the input must make the generator or the comparison fail."""
    source = (HERE / "small.v").read_text()
    plants = {
        "unknown_cell": ("sg13g2_nand2_1 u_front_d (.A(front_q), .B(din[1]), .Y(front_d));",
                         "sg13g2_dlhq_1 u_front_d (.D(front_q), .GATE(din[1]), .Q(front_d));"),
        "broken_chain": (".SCD(front_q)", ".SCD(din[1])"),
    }
    survived = []
    for name, (old, new) in plants.items():
        if old not in source:
            survived.append(f"{name}: the text to replace is not in small.v")
            continue
        work = WORK / f"bad_{name}"
        work.mkdir(parents=True, exist_ok=True)
        (work / "small.v").write_text(source.replace(old, new))
        code, text = generate(work / "small.v", work / "out")
        last = [line for line in text.splitlines() if line.startswith(("PASS", "FAIL"))]
        print(f"{name}: exit {code}, {last[-1] if last else 'no verdict'}")
        if code == 0 or not last or not last[-1].startswith("FAIL atpg"):
            survived.append(name)

    # A credit row that names another fault must stop the coverage merge
    work = WORK / "bad_credit"
    work.mkdir(parents=True, exist_ok=True)
    faults = WORK / "good" / "faults.tsv"
    if not faults.is_file():
        generate(HERE / "small.v", WORK / "good")
    row = next(row for row in read_faults(faults) if row["class"] == "AU")
    credit = work / "credit.tsv"
    credit.write_text("id\tsite\tstuck\tresult\tstatus\tfail\tseconds\n"
                      f"{row['id']}\t{row['site']}\t{1 - int(row['stuck'])}\tdetected\tpass\t-\t1.0\n")
    result = subprocess.run([sys.executable, str(ROOT / "dft" / "coverage.py"), "--faults", str(faults),
                             "--mbist", str(credit), "--out", str(work / "out")], capture_output=True, text=True, timeout=60)
    print(f"wrong_credit: exit {result.returncode}, {result.stdout.strip()}")
    if result.returncode == 0 or "is not that fault" not in result.stdout:
        survived.append("wrong_credit")

    # A wrong expectation must be reported by the comparison
    code, text = generate(HERE / "small.v", WORK / "bad_expectation")
    expected = json.loads((HERE / "expected.json").read_text())
    expected["classes"]["RE"] += 1
    rows = read_faults(WORK / "bad_expectation" / "faults.tsv") if code == 0 else []
    stil = (WORK / "bad_expectation" / "patterns.stil").read_text() if code == 0 else ""
    misses = compare(rows, expected, stil, expected["length"]) if code == 0 else []
    print(f"wrong_expectation: {len(misses)} misses reported")
    if code != 0 or not misses:
        survived.append("wrong_expectation")

    if survived:
        print(f"FAIL atpg_small bad inputs: not caught: {', '.join(survived)}")
        return 1
    print(f"PASS atpg_small bad inputs: all {len(plants) + 2} caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", action="store_true", help="run the planted bad inputs instead")
    args = parser.parse_args()
    WORK.mkdir(parents=True, exist_ok=True)
    return bad_cases() if args.bad else good_case()


if __name__ == "__main__":
    sys.exit(main())
