#!/usr/bin/env python3
"""Directed cases of the idle status, the self-test start and its aborts, each in its own simulation."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WRAPPER = ROOT / "tools" / "directed.sh"
BENCH = HERE / "directed_tb.sv"
VECTORS = ROOT / "tests" / "cases"

CASES = ["idle_drop", "idle_start", "idle_discard", "park_discard", "reset_start_short",
         "reset_stop_w", "reset_stop_w_plus_1", "reset_stop_w_plus_2"]

# Cases of behaviour that the release 2.2 RTL already had right. They must pass on every RTL,
# also with --expect-fail.
GUARDS = {"idle_discard", "reset_stop_w_plus_2"}


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
            kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]


def simulate(files, name, work, timeout):
    log = work / f"{name}.log"
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run([str(WRAPPER), str(files), f"+case={name}", f"+cases={VECTORS}"], cwd=work,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, THREADS="1")).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, log.read_text(errors="replace"), time.monotonic() - start


def judge(name, status, text, want_fail):
    """The verdict the run gave, and what keeps it from being the one wanted."""
    verdicts = re.findall(rf"^DIRECTED (PASS|FAIL) {re.escape(name)}: (.*)$", text, re.M)
    failed_checks = re.findall(r"^CHECK FAIL (.*)$", text, re.M)
    passed_checks = re.findall(r"^CHECK PASS ", text, re.M)
    problems = []

    if re.search(r"^DIRECTED (ERROR|TIME-OUT)", text, re.M):
        problems += [line for line in text.splitlines() if re.match(r"DIRECTED (ERROR|TIME-OUT)", line)]
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} verdict lines" if verdicts else f"no verdict (exit {status})")
        return "none", failed_checks, problems
    verdict = verdicts[0][0]

    if verdict == "PASS":
        if status != 0:
            problems.append(f"PASS with exit {status}")
        if failed_checks:
            problems.append(f"PASS with {len(failed_checks)} failed checks")
        if not passed_checks:
            problems.append("PASS without a check")
        if want_fail:
            problems.append("passes, but must fail on this RTL")
    else:
        if status != 1:
            problems.append(f"FAIL with exit {status}")
        if not re.fullmatch(r"[1-9]\d* of \d+ checks failed in \d+ edges", verdicts[0][1]) or not failed_checks:
            problems.append(f"FAIL without a failed check ({verdicts[0][1]})")
        if not want_fail:
            problems.append(f"{len(failed_checks)} checks failed")
    return verdict, failed_checks, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", type=Path, required=True, help="RTL files, package first")
    parser.add_argument("--models", nargs="+", type=Path, help="cell and SRAM models (default: the kit's)")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--case", action="append", help="run only these cases (default: all)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one case")
    parser.add_argument("--expect-fail", action="store_true",
                        help="the RTL is release 2.2's: every case outside the guards must fail on its own checks")
    args = parser.parse_args()

    unknown = sorted(set(args.case or ()) - set(CASES))
    cases = [name for name in CASES if not args.case or name in args.case]
    if unknown or not cases:
        print(f"FAIL directed: no such case {', '.join(unknown) or '(none chosen)'}")
        return 1

    sources = [path.resolve() for path in (args.models or kit_models())] + \
        [path.resolve() for path in args.rtl] + [BENCH]
    missing = [str(path) for path in sources + [WRAPPER, VECTORS] if not path.exists()]
    if missing:
        print(f"FAIL directed: missing {', '.join(missing)}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    files = args.work.resolve() / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources))

    mode = "release 2.2's RTL, which must fail" if args.expect_fail else "the RTL"
    print(f"directed: {len(cases)} cases on {mode}, {args.jobs} at a time, in {args.work}")
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = list(pool.map(lambda name: simulate(files, name, args.work.resolve(), args.timeout), cases))

    wrong = 0
    print(f"{'case':21} {'role':9} {'wanted':6} {'verdict':7} {'failed':>6} {'time':>6}  first failed check")
    for name, (status, text, seconds) in zip(cases, runs):
        guard = name in GUARDS
        want_fail = args.expect_fail and not guard
        verdict, failed_checks, problems = judge(name, status, text, want_fail)
        first = failed_checks[0] if failed_checks else ""
        print(f"{name:21} {'guard' if guard else 'required':9} {'FAIL' if want_fail else 'PASS':6} {verdict:7} "
              f"{len(failed_checks):6} {seconds:5.0f}s  {first}")
        for problem in problems:
            print(f"    {name}: {problem} (log {args.work / (name + '.log')})")
        for line in re.findall(r"^FIGURE (.*)$", text, re.M):
            print(f"    {name}: {line}")
        wrong += bool(problems)

    elapsed = time.monotonic() - start
    if wrong:
        print(f"FAIL directed: {wrong} of {len(cases)} cases not as wanted on {mode} ({elapsed:.0f} s)")
        return 1
    print(f"PASS directed: {len(cases)} cases as wanted on {mode} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL directed: {error}")
        sys.exit(1)
