#!/usr/bin/env python3
"""MBIST runs of the RTL or a netlist on banks with one injected fault each, checked against the March C- model."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import march

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WRAPPER = ROOT / "tools" / "mbist_faults.sh"


def expected_words(result):
    """MBIST_STATUS and MBIST_FAIL after a run with this result."""
    if result["status"] == "PASS":
        return 0x6, 0
    bank, row, element, checkerboard = result["first"]
    status = result["count"] << 16 | 0xA
    first = 1 << 17 | checkerboard << 16 | element << 13 | bank << 9 | row
    return status, first


def decode(status, first):
    if status & 0x3F == 0x6 and status >> 16 == 0:
        text = "PASS"
    elif status & 0x3F == 0xA:
        text = "FAIL"
    else:
        flags = [name for bit, name in enumerate(("BUSY", "DONE", "PASS", "FAIL", "ABORTED", "REFUSED")) if status >> bit & 1]
        text = "+".join(flags) or "no flag"
    if first >> 17 & 1:
        background = "checkerboard" if first >> 16 & 1 else "solid"
        text += f" bank {first >> 9 & 0xF} row {first & 0x1FF} element {first >> 13 & 7} {background}"
    return f"{text} count {status >> 16}"


def plusargs(case):
    return [f"+mbist_fault={case['fault']}", f"+mbist_bank={case['bank']}", f"+mbist_row={case['row']}",
            f"+mbist_bit={case['bit']}", f"+mbist_row2={case['row2']}", f"+mbist_bit2={case['bit2']}",
            f"+mbist_ctrl={march.control_word(case):08x}", f"+mbist_delay={case.get('delay', 0)}"]


def judge_edges(case, text):
    """Differences between the run's edges at the ports and those of the interface specification."""
    found = re.search(r"^MBIST_EDGES start=(-?\d+) read=(-?\d+) response=(-?\d+) responses=(\d+) "
                      r"ready_low=(-?\d+) ready_back=(-?\d+)", text, re.M)
    if not found:
        return ["no MBIST_EDGES line"]
    start, read, response, responses, ready_low, ready_back = (int(value) for value in found.groups())
    want = march.edges(case)
    seen = {"delay": read + 2 - start if read >= 0 and start - 1 <= read <= start + 1 else 0,
            "ready_low": ready_low - start, "ready_back": ready_back - start,
            "response": response - start if responses else None}
    problems = [f"{name} at W{seen[name]:+d}, expected W{want[name]:+d}" if name != "delay" else
                f"start delay d = {seen[name]}, expected {want[name]}"
                for name in ("delay", "ready_low", "ready_back") if seen[name] != want[name]]
    if responses != (0 if want["response"] is None else 1) or seen["response"] != want["response"]:
        expected = "none" if want["response"] is None else f"one at W{want['response']:+d}"
        problems.append(f"{responses} read responses during the run, last at edge {response}, expected {expected}")
    return problems


def simulate(files, case, work, timeout):
    log = work / f"{case['name']}.log"
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run([str(WRAPPER), str(files)] + plusargs(case), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, THREADS="1")).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, log.read_text(), time.monotonic() - start


def judge(case, status, text):
    """Problems of one run, and the words it reported."""
    problems = []
    if status != 0:
        problems.append(f"simulation exit {status}")
    if "MBIST_FAULTS END" not in text:
        problems.append("no end line")
    problems += [line.strip() for line in text.splitlines() if re.match(r"\s*(ERROR|%Error|Error)", line)][:5]

    banks = [int(match.group(1)) for match in re.finditer(r"^MBIST_BANK (\d+) (good|faulty)", text, re.M)]
    faulty = [int(match.group(1)) for match in re.finditer(r"^MBIST_BANK (\d+) faulty", text, re.M)]
    if sorted(banks) != list(range(march.BANKS)):
        problems.append(f"bank models found for banks {sorted(banks)}, not once for each of 0..11")
    wanted = [] if case["fault"] == "none" else [case["bank"]]
    if faulty != wanted:
        problems.append(f"fault placed in banks {faulty}, expected {wanted}")

    result = re.search(r"^MBIST_RESULT status=([0-9a-fA-F]{8}) fail=([0-9a-fA-F]{8})", text, re.M)
    if not result:
        problems.append("no MBIST_RESULT line")
        return problems, None
    return problems, (int(result.group(1), 16), int(result.group(2), 16))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", type=Path, help="RTL files, package first")
    source.add_argument("--netlist", type=Path, help="flat gate-level netlist")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--case", action="append", help="run only these cases (default: all)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    args = parser.parse_args()

    march.check_checkerboard()
    cases = [case for case in march.CASES if not args.case or case["name"] in args.case]
    unknown = set(args.case or ()) - {case["name"] for case in march.CASES}
    if unknown or not cases:
        print(f"FAIL mbist_faults: no such case {', '.join(sorted(unknown)) or '(none chosen)'}")
        return 1
    for case in cases:
        march.check_case(case)

    design = [path.resolve() for path in (args.rtl or [args.netlist])]
    missing = [str(path) for path in design if not path.is_file()]
    if missing:
        print(f"FAIL mbist_faults: missing {', '.join(missing)}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    files = args.work / "files.f"
    sources = [HERE / "faulty_bank.sv"] + design + [HERE / "mbist_faults_tb.sv"]
    files.write_text("".join(f"{path}\n" for path in sources))

    print(f"mbist_faults: {len(cases)} cases on {'the RTL' if args.rtl else args.netlist}, {args.jobs} at a time")
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = list(pool.map(lambda case: simulate(files, case, args.work, args.timeout), cases))

    differ = 0
    for case, (status, text, seconds) in zip(cases, runs):
        expected = march.run(case)
        problems, words = judge(case, status, text)
        want = expected_words(expected)
        if words is not None and words != want:
            problems.append(f"MBIST_STATUS 0x{words[0]:08x} MBIST_FAIL 0x{words[1]:08x}, "
                            f"expected 0x{want[0]:08x} 0x{want[1]:08x}")
        problems += judge_edges(case, text)
        reported = decode(*words) if words is not None else "nothing"
        verdict = "match" if not problems else "MISMATCH"
        print(f"{case['name']:18} expected {decode(*want):54} reported {reported:54} {seconds:5.0f} s  {verdict}")
        for problem in problems:
            print(f"    {case['name']}: {problem} (log {args.work / (case['name'] + '.log')})")
        differ += bool(problems)

    elapsed = time.monotonic() - start
    if differ:
        print(f"FAIL mbist_faults: {differ} of {len(cases)} cases differ from the model ({elapsed:.0f} s)")
        return 1
    print(f"PASS mbist_faults: {len(cases)} cases reported as the model expects ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL mbist_faults: {error}")
        sys.exit(1)
