#!/usr/bin/env python3
"""Second-engine proofs of the test generator's redundant (RE) and ATPG-untestable (AU) claims."""

import argparse
import hashlib
import json
import multiprocessing
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))

from cells import check_exact  # noqa: E402
from evaluate import detected, random_search  # noqa: E402
from frame import Frame, ModelError, binary  # noqa: E402
from miter import Cone, describe_point, free_copies, protocol_miter  # noqa: E402

WRAPPER = ROOT / "tools" / "atpg_proof.sh"
COLUMNS = ["id", "site", "stuck", "class", "cause", "unit", "domain", "weight", "pattern"]
SHOWN_INPUTS = 12
CONTROLS = ("scan_mode", "scan_en", "rst_n", "axi_rst_n")

frame = None
settings = None


def read_faults(path):
    """Rows of the fault list and the netlist digest named in its comment lines."""
    rows, digest, header = [], None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            match = re.search(r"sha-?256\W+([0-9a-f]{64})", line, re.I)
            digest = digest or (match.group(1).lower() if match else None)
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise ValueError(f"{path}:{number}: header is {fields}, expected {COLUMNS}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if not row["id"].isdigit() or row["stuck"] not in ("0", "1"):
            raise ValueError(f"{path}:{number}: id {row['id']!r} or stuck {row['stuck']!r} unreadable")
        row["id"], row["stuck"] = int(row["id"]), int(row["stuck"])
        rows.append(row)
    if header is None:
        raise ValueError(f"{path}: no header line")
    return rows, digest


def choose(rows, count, seed, include, controls):
    """Every RE claim, AU claims spread over their causes (round robin), the named ids and a few DT controls."""
    chosen = [row for row in rows if row["class"] == "RE"]
    by_cause = defaultdict(list)
    for row in rows:
        if row["class"] == "AU":
            by_cause[row["cause"]].append(row)
    generator = random.Random(seed)
    for cause in sorted(by_cause):
        generator.shuffle(by_cause[cause])
    causes = sorted(by_cause)
    picked = []
    while len(picked) < count and any(by_cause.values()):
        for cause in causes:
            if by_cause[cause] and len(picked) < count:
                picked.append(by_cause[cause].pop())
    by_id = {row["id"]: row for row in rows}
    for number in include:
        if number not in by_id:
            raise ValueError(f"--include {number}: no such fault id")
        if by_id[number] not in chosen + picked:
            picked.append(by_id[number])
    for row in picked:
        if row["class"] not in ("RE", "AU"):
            raise ValueError(f"fault {row['id']} is {row['class']}, neither RE nor AU")
    detected = [row for row in rows if row["class"] == "DT"]
    picked += generator.sample(detected, min(controls, len(detected)))
    return chosen + sorted(picked, key=lambda row: row["id"])


def check_cells(work, seconds):
    """Each cell function three-valued against its completions, and in two values against the Liberty."""
    problems = []
    functions = [(cell, function) for cell, function in frame.function.items()]
    functions += [(f"{cell} output", function) for cell, function in frame.flop_output.items()]
    functions += [(f"{cell} next state", function) for cell, function in frame.flop_next.items()]
    for name, function in functions:
        mismatch = check_exact(function)
        if mismatch:
            problems.append(f"{name}: dual-rail formula wrong at {mismatch}")

    # Golden instances the kit cells, the candidate holds our own translation
    ports, golden, candidate = [], [], []
    for number, (cell, pin) in enumerate(sorted(frame.output_pin.items())):
        function = frame.function[cell]
        inputs = [f"i{number}_{position}" for position in range(len(function.inputs))]
        ports += [f"input {name}" for name in inputs] + [f"output y{number}", f"output z{number}"]
        connections = [f".{input_pin}({name})" for input_pin, name in zip(function.inputs, inputs)]
        golden.append(f"  {cell} c{number} ({', '.join(connections + [f'.{pin}(y{number})'])});")
        golden.append(f"  assign z{number} = y{number};")
        candidate.append(f"  assign y{number} = {binary(function, inputs)};")
        zeros = binary(type(function)(function.inputs, [1 - value for value in function.table]), inputs)
        candidate.append(f"  assign z{number} = ~({zeros});")
    (work / "in").mkdir(parents=True, exist_ok=True)
    header = f"module cone ({', '.join(ports)});\n"
    (work / "in" / "golden.v").write_text(header + "\n".join(golden) + "\nendmodule\n")
    (work / "in" / "candidate.v").write_text(header + "\n".join(candidate) + "\nendmodule\n")
    status, report = prove_files(work, seconds)
    cells = sorted(frame.output_pin)
    differing = sorted({cells[int(entry["candidate"][1:])] for entry in report.get("comparison", {}).get("differences", [])})
    if status == 1:
        problems.append(f"our reading of the Liberty differs from the checker's for {', '.join(differing)}")
    elif status != 0:
        problems.append(f"the cell functions were not decided ({report.get('verdict', 'no report')})")
    return problems, len(functions)


def prove_files(work, seconds):
    """Run the equivalence checker on work/in; returns its exit and its report."""
    report_path = work / "report.json"
    report_path.unlink(missing_ok=True)
    (work / "trace.vcd").unlink(missing_ok=True)
    try:
        status = subprocess.run([str(WRAPPER), str(work), str(seconds)], timeout=seconds + 120,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    except subprocess.TimeoutExpired:
        return "time-out", {}
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError):
        return status if status not in (0, 1) else "no report", {}
    if report.get("exit_code") != status:
        return "report and exit disagree", report
    return status, report


def prove(row):
    """One claim: its cone under its class's constraints, proved or refuted."""
    start = time.time()
    result = {"row": row, "cone": 0, "engine": "-", "result": "error", "detail": ""}
    free = row["class"] == "RE"
    work = settings["work"] / f"fault_{row['id']}"
    try:
        cone = Cone(frame, row["site"], row["stuck"], free)
        result["cone"] = cone.size
        if not cone.observed:
            result.update(engine="cone", result="proved", detail="no observed point in the fan-out")
            return finish(result, start)
        golden, candidate, names = free_copies(cone) if free else protocol_miter(cone)
        (work / "in").mkdir(parents=True, exist_ok=True)
        (work / "in" / "golden.v").write_text(golden)
        (work / "in" / "candidate.v").write_text(candidate)
        result["engine"] = "equivalence"
        status, report = prove_files(work, settings["seconds"])
        compared = report.get("comparison", {}).get("compare_points_compared")
        if status == 0 and compared != len(names.outputs):
            result["result"] = "undecided"
            result["detail"] = f"equivalent on {compared} of {len(names.outputs)} observed points"
        elif status == 0:
            result["result"] = "proved"
            found = random_search(cone, names, not free, settings["random"], row["id"])
            if found:
                result["result"] = "error"
                result["detail"] = f"proved, yet direct evaluation detects the fault at {describe_point(frame, found[0])}"
        elif status == 1:
            result["result"] = "counterexample"
            result["detail"] = counterexample(report, names, work)
            if not reproduced(cone, work, names, free):
                result["result"] = "error"
                result["detail"] = "counterexample not reproduced by direct evaluation: " + result["detail"]
        else:
            result["result"] = "undecided"
            result["detail"] = f"exit {status}: {report.get('verdict', '')} {report.get('why', '')}".strip()
    except Exception as error:  # a claim that cannot be modelled fails alone, the others still run
        result["detail"] = f"{type(error).__name__}: {error}"
    return finish(result, start)


def read_trace(path):
    """Observed point and input values of the checker's waves of a difference (all inputs, frame 0)."""
    point, codes, values, scope, frame_zero = None, {}, {}, None, False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$comment":
            match = re.search(r"difference at (\S+)", line)
            point = match.group(1) if match else None
        elif words[0] == "$scope":
            scope = words[2]
        elif words[0] == "$var" and scope == "golden":
            codes[words[3]] = words[4]
        elif words[0].startswith("#"):
            frame_zero = words[0] == "#0"
        elif frame_zero and line[0] in "01" and line[1:] in codes:
            values[codes[line[1:]]] = int(line[0])
    return point, values


def reproduced(cone, work, names, free):
    """The checker's difference, evaluated on the frame itself with every input it gives, detects the fault."""
    trace = work / "trace.vcd"
    if not trace.exists():
        return False
    point_name, values = read_trace(trace)
    keys = {name: key for key, name in names.inputs.items()}
    points = {name: point for point, name in names.outputs.items()}
    point = points.get(point_name)
    if point is None or set(keys) - set(values):
        return False
    assignment = {keys[name]: value for name, value in values.items() if name in keys}
    return bool(detected(cone, assignment, not free, [point]))


def finish(result, start):
    result["seconds"] = time.time() - start
    return result


def counterexample(report, names, work):
    """The first differing observed point and the input values that reach it, in netlist names."""
    differences = report.get("comparison", {}).get("differences", [])
    if not differences:
        return "no witness in the report"
    points = {name: point for point, name in names.outputs.items()}
    inputs = {name: names.describe(key, frame) for key, name in names.inputs.items()}
    lines = []
    for difference in differences:
        point = points.get(difference.get("candidate"))
        where = describe_point(frame, point) if point else difference.get("candidate")
        values = sorted(f"{inputs.get(name, name)}={value}" for name, value in difference.get("witness", {}).items())
        lines.append(f"{where}: {' '.join(values)}")
    trace = work / "trace.vcd"
    if trace.exists():
        name, values = read_trace(trace)
        where = describe_point(frame, points[name]) if name in points else name
        lines.append(f"waves, every input: {where}: " + " ".join(f"{inputs.get(key, key)}={value}"
                                                            for key, value in sorted(values.items()) if key in inputs))
    (work / "counterexample.txt").write_text("\n".join(lines) + "\n")
    # The witness with the fewest inputs reads best, since the others are often cut short
    first = min(differences, key=lambda entry: len(entry.get("witness", {})))
    point = points.get(first.get("candidate"))
    values = [f"{inputs.get(name, name)}={value}" for name, value in first.get("witness", {}).items()]
    values.sort(key=lambda text: (text.split("=")[0] not in CONTROLS, ":" in text, text))
    shown = " ".join(values[:SHOWN_INPUTS]) + (f" (+{len(values) - SHOWN_INPUTS} more)" if len(values) > SHOWN_INPUTS else "")
    where = describe_point(frame, point) if point else first.get("candidate")
    return f"differs at {where} with {shown}"


def listed(names, count=10):
    names = list(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    global frame, settings
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "pnr" / "final.v")
    parser.add_argument("--faults", type=Path, default=ROOT / "build" / "atpg" / "faults.tsv")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "atpg_proofs")
    parser.add_argument("--untestable", type=int, default=100, help="AU claims to prove")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=300, help="budget of one proof")
    parser.add_argument("--include", type=int, action="append", default=[], help="fault id to prove as well")
    parser.add_argument("--controls", type=int, default=10, help="DT faults that must give a counterexample")
    parser.add_argument("--random", type=int, default=8, help="random assignments evaluated after each proof")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    report_path = args.work / "report.txt"
    lines = [f"# Second-engine proofs of {args.faults} on {args.netlist}, seed {args.seed}"]

    def fail(message):
        lines.append(f"FAIL atpg_proofs: {message}")
        report_path.write_text("\n".join(lines) + "\n")
        print(lines[-1])
        sys.exit(1)

    # Inputs
    start = time.time()
    for path in (args.netlist, args.faults, WRAPPER):
        if not path.exists():
            fail(f"{path} is missing")
    try:
        rows, digest = read_faults(args.faults)
        chosen = choose(rows, args.untestable, args.seed, args.include, args.controls)
    except ValueError as error:
        fail(str(error))
    netlist_digest = hashlib.sha256(args.netlist.read_bytes()).hexdigest()
    if digest is None:
        lines.append(f"# the fault list names no netlist digest, so it is taken as written for {args.netlist}")
    elif digest != netlist_digest:
        fail(f"the fault list was written for netlist {digest[:12]}, {args.netlist} is {netlist_digest[:12]}")
    claims = {kind: sum(1 for row in rows if row["class"] == kind) for kind in ("RE", "AU")}
    lines.append(f"# {len(rows)} faults read, {claims['RE']} RE and {claims['AU']} AU claims, "
                 f"{sum(1 for row in chosen if row['class'] == 'RE')} RE and "
                 f"{sum(1 for row in chosen if row['class'] == 'AU')} AU to prove")

    spread = defaultdict(int)
    for row in chosen:
        if row["class"] == "AU":
            spread[row["cause"]] += 1
    lines.append("# AU sample by cause: " + (", ".join(f"{cause} {count}" for cause, count in sorted(spread.items())) or "none"))

    # Model
    try:
        frame = Frame(args.netlist)
    except (ModelError, ValueError, KeyError) as error:
        fail(f"netlist model: {type(error).__name__}: {error}")
    problems, count = check_cells(args.work / "cells", args.seconds)
    if problems:
        fail("; ".join(problems))
    lines.append(f"# frame: {len(frame.chained)} chained flops, {len(frame.gate_flops)} clock gates, "
                 f"{len(frame.clock_nets)} clock nets; {count} cell and flop functions checked, "
                 f"model built in {time.time() - start:.0f} s")

    # Proofs
    settings = {"work": args.work.resolve(), "seconds": args.seconds, "random": args.random}
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = list(pool.imap_unordered(prove, chosen))
    results.sort(key=lambda result: (["RE", "AU", "DT"].index(result["row"]["class"]), result["row"]["id"]))

    lines.append("# id\tclass\tcause\tsite\tstuck\tcone\tengine\tresult\tseconds\tdetail")
    for result in results:
        row = result["row"]
        lines.append(f"{row['id']}\t{row['class']}\t{row['cause']}\t{row['site']}\t{row['stuck']}\t{result['cone']}\t"
                     f"{result['engine']}\t{result['result']}\t{result['seconds']:.1f}\t{result['detail']}")

    # Verdict
    tally = defaultdict(int)
    for result in results:
        tally[result["row"]["class"], result["result"]] += 1
    claimed = [result for result in results if result["row"]["class"] != "DT"]
    refuted = [result for result in claimed if result["result"] == "counterexample"]
    open_claims = [result for result in results if result["result"] in ("undecided", "error")]
    blind = [result for result in results if result["row"]["class"] == "DT" and result["result"] == "proved"]
    proved_au = tally["AU", "proved"]
    wanted_au = min(args.untestable, claims["AU"])
    summary = (f"{tally['RE', 'proved']} of {claims['RE']} RE and {proved_au} of {sum(1 for row in chosen if row['class'] == 'AU')} "
               f"sampled AU claims proved ({claims['AU']} AU in the list), {time.time() - start:.0f} s")
    lines.append(f"# slowest proof {max((result['seconds'] for result in results), default=0):.1f} s, "
                 f"largest cone {max((result['cone'] for result in results), default=0)} cells")
    problems = []
    if refuted:
        names = listed(f"fault {result['row']['id']} {result['row']['site']} s-a-{result['row']['stuck']} "
                       f"({result['row']['class']})" for result in refuted)
        problems.append(f"{len(refuted)} claims refuted by a counterexample: {names}")
    if open_claims:
        names = listed(f"fault {result['row']['id']} ({result['result']})" for result in open_claims)
        problems.append(f"{len(open_claims)} proofs undecided or in error: {names}")
    if blind:
        names = listed(f"fault {result['row']['id']} (pattern {result['row']['pattern']})" for result in blind)
        problems.append(f"{len(blind)} detected controls proved untestable, so the model or the list is wrong: {names}")
    controls = sum(1 for result in results if result["row"]["class"] == "DT" and result["result"] == "counterexample")
    summary += f", {controls} DT controls refuted as they must be"
    if proved_au < wanted_au and not refuted and not open_claims:
        problems.append(f"only {proved_au} AU claims proved, {wanted_au} needed")
    if claims["AU"] < args.untestable:
        lines.append(f"# the list holds {claims['AU']} AU claims, fewer than the {args.untestable} asked, so all are proved")
    if problems:
        fail("; ".join(problems) + f"; {summary}")
    lines.append(f"PASS atpg_proofs: {summary}")
    report_path.write_text("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
