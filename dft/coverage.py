#!/usr/bin/env python3
"""Stuck-at coverage of the scan patterns with the MBIST fault simulation's credit."""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

CLASSES = ("DT", "DM", "DI", "UU", "TI", "RE", "AU", "AB", "ND")
HEADER = ["id", "site", "stuck", "class", "cause", "unit", "domain", "weight", "pattern"]
CREDIT_HEADER = ["id", "site", "stuck", "result", "status", "fail", "seconds"]
CREDITED = ("AU", "AB", "ND")
TARGET = 98.0


class CoverageError(ValueError):
    pass


def read_faults(path):
    comments, rows = [], []
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if header is None and line.startswith("#"):
            comments.append(line)
            continue
        fields = line.split("\t")
        if header is None:
            if fields != HEADER:
                raise CoverageError(f"{path}:{number}: header {fields} is not {HEADER}")
            header = fields
            continue
        if len(fields) != len(HEADER) or fields[3] not in CLASSES:
            raise CoverageError(f"{path}:{number}: cannot read {line!r}")
        rows.append(dict(zip(HEADER, fields)))
    if header is None:
        raise CoverageError(f"{path}: no header line")
    return comments, rows


def read_credit(path, faults):
    by_id = {row["id"]: row for row in faults}
    credit = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != CREDIT_HEADER:
                raise CoverageError(f"{path}:{number}: header {fields} is not {CREDIT_HEADER}")
            header = fields
            continue
        if len(fields) != len(CREDIT_HEADER):
            raise CoverageError(f"{path}:{number}: cannot read {line!r}")
        row = dict(zip(CREDIT_HEADER, fields))
        fault = by_id.get(row["id"])
        if fault is None or fault["site"] != row["site"] or fault["stuck"] != row["stuck"]:
            raise CoverageError(f"{path}:{number}: fault {row['id']} {row['site']} stuck-at {row['stuck']} "
                                "is not that fault of the fault list")
        if row["result"] not in ("detected", "undetected", "unknown", "timeout"):
            raise CoverageError(f"{path}:{number}: result {row['result']!r}")
        if row["id"] in credit:
            raise CoverageError(f"{path}:{number}: fault {row['id']} credited twice")
        credit[row["id"]] = row
    if header is None:
        raise CoverageError(f"{path}: no header line")
    return credit


def coverage(counts):
    total = sum(counts.values())
    detected = counts["DT"] + counts["DM"] + counts["DI"]
    testable = total - counts["UU"] - counts["TI"] - counts["RE"]
    return (100.0 * detected / testable if testable else 0.0), (100.0 * detected / total if total else 0.0)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def grouped(rows, key):
    tables = {}
    for row in rows:
        tables.setdefault(row[key], Counter())[row["class"]] += 1
    result = []
    for name in sorted(tables):
        counts = tables[name]
        test, _ = coverage(counts)
        result.append([f"``{name}``"] + [str(counts[c]) for c in CLASSES] + [str(sum(counts.values())), f"{test:.2f}"])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--mbist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.faults, args.mbist):
        if not path.is_file():
            raise CoverageError(f"{path} is missing")
    summary_path = args.faults.parent / "summary.json"
    if not summary_path.is_file():
        raise CoverageError(f"{summary_path} is missing")
    summary = json.loads(summary_path.read_text())
    comments, faults = read_faults(args.faults)
    credit = read_credit(args.mbist, faults)

    # Credit
    before = Counter(row["class"] for row in faults)
    moved = Counter()
    conflicts = []
    results = Counter(row["result"] for row in credit.values())
    for row in faults:
        entry = credit.get(row["id"])
        if entry is None or entry["result"] != "detected":
            continue
        if row["class"] in CREDITED:
            moved[(row["class"], row["cause"])] += 1
            row["class"] = "DM"
            row["cause"] = "mbist"
        elif row["class"] == "RE":
            conflicts.append(f"{row['site']} stuck-at {row['stuck']} is redundant but the MBIST run detects it")
    after = Counter(row["class"] for row in faults)
    test_before, fault_before = coverage(before)
    test_after, fault_after = coverage(after)

    args.out.mkdir(parents=True, exist_ok=True)
    lines = comments + [f"# MBIST credit from {args.mbist}: {sum(moved.values())} faults moved to DM", "\t".join(HEADER)]
    lines += ["\t".join(row[name] for name in HEADER) for row in faults]
    (args.out / "faults_final.tsv").write_text("\n".join(lines) + "\n")

    met = test_after >= TARGET and not conflicts
    title = "Stuck-at coverage"
    text = [
        title, "=" * len(title), "",
        f"The scan patterns of ``{summary['netlist']}`` (SHA-256 ``{summary['sha256'][:16]}``) and the MBIST run's fault "
        f"simulation together cover the collapsed stuck-at faults as below. The scan figures come from the "
        f"generator's run with seed {summary['seed']}. The MBIST credit is read from ``{args.mbist}``, "
        f"in which {len(credit)} faults were simulated ({results['detected']} detected, {results['undetected']} "
        f"undetected, {results['unknown']} unknown, {results['timeout']} timed out). Only a detected fault that the scan patterns left "
        "ATPG-untestable, aborted or not detected moves to DM.", "",
        "Targets", "-------", "",
    ]
    text += list_table("Targets against figures", ["Figure", "Target", "Value", "Judged"], [
        ["Test coverage (DT+DM+DI)/(all-UU-TI-RE)", f">= {TARGET:.1f} %", f"{test_after:.2f} %", "met" if test_after >= TARGET else "not met"],
        ["Test coverage before MBIST credit", "reported", f"{test_before:.2f} %", "-"],
        ["Fault coverage (DT+DM+DI)/all", "reported", f"{fault_after:.2f} %", "-"],
        ["Scan patterns", "reported", str(summary["patterns"]), "-"],
        ["Test cycles", "reported", str(summary["test_cycles"]), "-"],
        ["Test time at 25 MHz", "reported", f"{summary['test_time_ms']:.3f} ms", "-"],
    ])
    text += ["By class", "--------", ""]
    text += list_table("Collapsed faults by class", ["Class", "Scan patterns", "With MBIST credit"],
                       [[name, str(before[name]), str(after[name])] for name in CLASSES] +
                       [["all", str(sum(before.values())), str(sum(after.values()))]])
    if moved:
        text += list_table("Faults moved to DM by cause", ["Class", "Cause", "Faults"],
                           [[verdict, f"``{cause}``", str(number)] for (verdict, cause), number in sorted(moved.items())])
    header = ["Unit"] + list(CLASSES) + ["all", "TC %"]
    text += ["By unit", "-------", ""] + list_table("Collapsed faults by unit, with MBIST credit", header, grouped(faults, "unit"))
    header[0] = "Domain"
    text += ["By domain", "---------", ""] + list_table("Collapsed faults by domain, with MBIST credit", header, grouped(faults, "domain"))
    if conflicts:
        text += ["Conflicts", "---------", ""] + [f"- {conflict}" for conflict in conflicts[:50]] + [""]
    (args.out / "coverage.rst").write_text("\n".join(text))

    verdict = "PASS" if met else "FAIL"
    print(f"{verdict} coverage: test coverage {test_after:.2f} % with MBIST credit ({test_before:.2f} % before), "
          f"fault coverage {fault_after:.2f} %, {sum(moved.values())} faults credited, {len(conflicts)} conflicts")
    return 0 if met else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL coverage: {error}")
        sys.exit(1)
