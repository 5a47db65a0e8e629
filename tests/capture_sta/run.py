#!/usr/bin/env python3
# Scan capture timing of the hand-off netlist at both corners, against the functional mode's endpoints
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
# The specification's sign-off margins in ns
SETUP_FLOOR = 0.186
HOLD_FLOOR = 0.070
HERE = Path(__file__).resolve().parent


class Session:
    def __init__(self, corner, mode, log):
        self.corner = corner
        self.mode = mode
        self.log = log
        self.reads = {}
        self.figures = {}
        self.rows = []
        self.problems = []
        self.unconstrained_endpoints = []
        self.near = []

    def first(self, *key):
        return self.figures.get(key)


def run_session(args, corner, mode, sdc):
    work = Path(args.work)
    log = work / f"{mode}_{corner}.log"
    env = dict(os.environ,
               PLATFORM_DIR=args.platform,
               CAPTURE_CORNER=corner,
               CAPTURE_MODE=mode,
               CAPTURE_NETLIST=str(Path(args.netlist).resolve()),
               CAPTURE_SPEF=str((Path(args.views) / f"gyantse_rcw_{corner}.spef").resolve()),
               CAPTURE_SDC=str(Path(sdc).resolve()))
    command = ["sta", "-no_splash", "-threads", str(args.threads), "-exit", str(HERE / "capture.tcl")]
    session = Session(corner, mode, log)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = result.returncode
    except FileNotFoundError:
        session.problems.append("the timer (sta) is not installed")
        return session
    except subprocess.TimeoutExpired:
        session.problems.append(f"timed out after {args.timeout} s")
        status = None
    parse(session, log.read_text(errors="replace"))
    if status not in (0, None):
        session.problems.append(f"the timer exited with status {status}")
    return session


def parse(session, text):
    done = False
    for line in text.splitlines():
        if re.match(r"\s*(Error|Warning)\b", line):
            session.problems.append(line.strip())
            continue
        if not line.startswith("figure "):
            continue
        fields = line[len("figure "):].split("\t")
        if fields[0] == "done":
            done = True
        elif fields[0] == "read":
            session.reads[fields[1]] = session.reads.get(fields[1], []) + [fields[2]]
        elif fields[0] == "unconstrained_endpoint":
            session.unconstrained_endpoints.append(fields[1])
        elif fields[0] in ("bypass", "clamp"):
            session.rows.append(fields)
        elif fields[0] == "near":
            session.near.append(fields[1:])
        elif fields[0] in ("group", "between", "gate_enable", "scan_enable"):
            width = {"group": 3, "between": 4, "gate_enable": 2, "scan_enable": 2}[fields[0]]
            session.figures[tuple(fields[:width])] = fields[width:]
        else:
            session.figures[(fields[0],)] = fields[1:]
    if not done:
        session.problems.append("the session ended before its last figure")


def check_reads(session, args, sdc):
    wanted = {
        "liberty": [f"sg13g2_stdcell_{session.corner}.lib",
                    f"RM_IHPSG13_1P_512x64_c2_bm_bist_{session.corner.replace('m40C', 'm55C')}.lib"],
        "netlist": [Path(args.netlist).name],
        "sdc": [Path(sdc).name],
        "spef": [f"gyantse_rcw_{session.corner}.spef"],
    }
    for kind, names in wanted.items():
        read = [Path(path).name for path in session.reads.get(kind, [])]
        for name in names:
            if name not in read:
                session.problems.append(f"{kind} {name} was not read")


def slack(entry):
    if entry is None or entry[0] == "none":
        return None
    return float(entry[0])


def worst_of(session, side, groups):
    found = []
    for group in groups:
        entry = session.first("group", group, side)
        if entry is None:
            session.problems.append(f"no {side} figure for path group {group}")
        elif entry[0] != "none":
            found.append(entry)
    return min(found, key=lambda entry: float(entry[0])) if found else None


def text_slack(entry):
    return "-" if entry is None else f"{float(entry[0]):+.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/views/final.v")
    parser.add_argument("--views", default="build/views", help="folder of gyantse_rcw_<corner>.spef")
    parser.add_argument("--sdc", default="constraints/gyantse_rcw_capture.sdc")
    parser.add_argument("--func-sdc", default="constraints/gyantse_rcw.sdc")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--work", default="build/capture_sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    started = time.time()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    failures = []
    lines = []

    # Tester skew as the SDC states it
    skew = None
    if not Path(args.sdc).is_file():
        failures.append(f"{args.sdc} not found")
    else:
        stated = re.findall(r"^set tester_skew[ \t]+([0-9.]+)[ \t]*$", Path(args.sdc).read_text(), re.M)
        if len(stated) != 1:
            failures.append(f"{args.sdc} states the tester skew {len(stated)} times, not once")
        else:
            skew = float(stated[0])
    if not args.platform:
        failures.append("PLATFORM_DIR is not set")
    if failures:
        print("\n".join(failures))
        print(f"FAIL capture_sta: {failures[0]}")
        return 1

    sessions = {}
    for corner in CORNERS:
        for mode, sdc in (("func", args.func_sdc), ("capture", args.sdc)):
            session = run_session(args, corner, mode, sdc)
            check_reads(session, args, sdc)
            sessions[mode, corner] = session
            failures += [f"{mode} {corner}: {problem}" for problem in session.problems]

    lines.append(f"Capture case of gyantse_rcw at 40 ns, scan_mode 1 and scan_en 0, tester skew {skew:.3f} ns")
    lines.append(f"Netlist {args.netlist}, SPEF from {args.views}, constraints {args.sdc} "
                 f"(functional reference {args.func_sdc})")
    lines.append("")
    lines.append("Files read")
    for (mode, corner), session in sessions.items():
        for kind in ("liberty", "netlist", "sdc", "spef"):
            for path in session.reads.get(kind, []):
                lines.append(f"  {mode:8} {corner:16} {kind:8} {path}")
    lines.append("")

    # Worst checks
    data_groups = ["core_clk", "axi_clk", "tester_drive", "tester_strobe", "path_delay", "gated_clock"]
    summary = {}
    lines.append("Worst checks (slack in ns)")
    lines.append(f"  {'corner':16} {'setup':>9} {'hold':>9} {'recovery':>9} {'removal':>9} "
                 f"{'unannotated':>11} {'unconstrained (func)':>20}")
    for corner in CORNERS:
        capture = sessions["capture", corner]
        func = sessions["func", corner]
        setup = worst_of(capture, "max", data_groups)
        hold = worst_of(capture, "min", data_groups)
        recovery = capture.first("group", "asynchronous", "max")
        removal = capture.first("group", "asynchronous", "min")
        reset_pins = capture.first("reset_pins")
        unannotated = capture.first("unannotated")
        count = capture.first("unconstrained")
        reference = func.first("unconstrained")
        summary[corner] = (setup, hold)
        if recovery is None or removal is None or reset_pins is None:
            failures.append(f"capture {corner}: no recovery or removal section")
            recovery_text = removal_text = "missing"
        elif recovery[0] == "none" and removal[0] == "none":
            recovery_text = removal_text = "no check"
            if int(reset_pins[1]) != 0:
                failures.append(f"capture {corner}: {reset_pins[1]} RESET_B pins are live but no recovery check times them")
        else:
            recovery_text, removal_text = text_slack(recovery), text_slack(removal)
            if slack(recovery) is not None and slack(recovery) < SETUP_FLOOR:
                failures.append(f"capture {corner}: recovery slack {slack(recovery):+.4f} ns below +{SETUP_FLOOR} ns at {recovery[3]}")
            if slack(removal) is not None and slack(removal) < HOLD_FLOOR:
                failures.append(f"capture {corner}: removal slack {slack(removal):+.4f} ns below +{HOLD_FLOOR} ns at {removal[3]}")
        if setup is None or hold is None:
            failures.append(f"capture {corner}: no setup or hold figure")
        else:
            if float(setup[0]) < SETUP_FLOOR:
                failures.append(f"capture {corner}: setup slack {float(setup[0]):+.4f} ns below +{SETUP_FLOOR} ns at {setup[3]}")
            if float(hold[0]) < HOLD_FLOOR:
                failures.append(f"capture {corner}: hold slack {float(hold[0]):+.4f} ns below +{HOLD_FLOOR} ns at {hold[3]}")
        if unannotated is None or int(unannotated[0]) != 0:
            failures.append(f"capture {corner}: drivers with loads lack parasitics ({unannotated})")
        if count is None or reference is None:
            failures.append(f"{corner}: no unconstrained endpoint count")
            count_text = "missing"
        else:
            count_text = f"{count[0]} ({reference[0]})"
            if int(count[0]) > int(reference[0]):
                failures.append(f"capture {corner}: {count[0]} unconstrained endpoints, func has {reference[0]}")
        lines.append(f"  {corner:16} {text_slack(setup):>9} {text_slack(hold):>9} {recovery_text:>9} {removal_text:>9} "
                     f"{unannotated[0] if unannotated else 'missing':>11} {count_text:>20}")
    for corner in CORNERS:
        setup, hold = summary[corner]
        for name, entry in (("setup", setup), ("hold", hold)):
            if entry is not None:
                lines.append(f"  {corner} worst {name}: {entry[1]} from {entry[2]} to {entry[3]}")
    for corner in CORNERS:
        capture = sessions["capture", corner]
        reset_pins = capture.first("reset_pins")
        if reset_pins is not None:
            lines.append(f"  {corner}: {int(reset_pins[0]) - int(reset_pins[1])} of {reset_pins[0]} RESET_B pins "
                         f"held at 1, {reset_pins[1]} live")
        for endpoint in capture.unconstrained_endpoints:
            lines.append(f"  {corner}: unconstrained {endpoint}")
        for endpoint in sessions["func", corner].unconstrained_endpoints:
            lines.append(f"  {corner}: unconstrained in func {endpoint}")
    lines.append("")

    # Paths live only with scan_mode high
    notes = []
    lines.append("Paths live only with scan_mode high (slack in ns, worst per corner, source and endpoint kind)")
    lines.append(f"  {'corner':16} {'from':10} {'to':12} {'check':12} {'ends':>5} {'slack':>9}  through / endpoint")
    for corner in CORNERS:
        capture = sessions["capture", corner]
        for source in ("rst_n", "axi_rst_n", "clamp"):
            rows = [row for row in capture.rows
                    if (row[0] == "clamp" and source == "clamp") or (row[0] == "bypass" and row[1] == source)]
            live = [row for row in rows if "none" not in row and "functional" not in row]
            functional = [row for row in rows if "functional" in row]
            sides = {row[1] if row[0] == "clamp" else row[2] for row in live}
            if sides != {"max", "min"}:
                failures.append(f"capture {corner}: no setup and hold paths through {source}")
            for row in live:
                offset = 1 if row[0] == "clamp" else 2
                side, kind, ends, value, role, start, end, held = row[offset:offset + 8]
                label = "clamps" if row[0] == "clamp" else source
                floor = SETUP_FLOOR if side == "max" else HOLD_FLOOR
                if float(value) < floor:
                    failures.append(f"capture {corner}: {role} slack {float(value):+.4f} ns from {start} to {end}")
                lines.append(f"  {corner:16} {label:10} {kind:12} {role:12} {ends:>5} {float(value):+9.4f}  "
                             f"{held.rsplit('/', 1)[0]} / {end}")
            for row in functional:
                offset = 1 if row[0] == "clamp" else 2
                side, kind, ends, value, role, start, end, held = row[offset:offset + 8]
                notes.append(f"  {corner}: {ends} {role} ends from {start} pass no held gate, as in func "
                             f"(worst {float(value):+.4f} ns at {end})")
    lines += notes
    lines.append("")

    # Between the two clocks and the tester skew
    lines.append(f"Between core_clk and axi_clk (inter-clock uncertainty holds the tester skew of {skew:.3f} ns)")
    bounds = []
    for corner in CORNERS:
        capture = sessions["capture", corner]
        for launch, target in (("core_clk", "axi_clk"), ("axi_clk", "core_clk")):
            for side, name in (("max", "setup"), ("min", "hold")):
                entry = capture.first("between", launch, target, side)
                if entry is None or entry[0] == "none":
                    failures.append(f"capture {corner}: no {name} path from {launch} to {target}")
                    continue
                lines.append(f"  {corner:16} {launch:9} -> {target:9} {name:6} {float(entry[0]):+9.4f}  {entry[2]} -> {entry[3]}")
                if side == "min":
                    bounds.append((float(entry[0]), corner, launch, target))
    for corner in CORNERS:
        near = sessions["capture", corner].near
        table = Path(args.work) / f"interclock_hold_{corner}.tsv"
        with open(table, "w") as out:
            out.write(f"# Hold ends between core_clk and axi_clk within 1 ns at a tester skew of {skew} ns, "
                      f"written by tests/capture_sta/run.py\n")
            out.write("launch\tcapture\tslack\tskew_at_zero\tskew_at_floor\tstartpoint\tendpoint\n")
            for launch, target, value, role, start, end in near:
                out.write(f"{launch}\t{target}\t{value}\t{skew + float(value):.3f}\t"
                          f"{skew + float(value) - HOLD_FLOOR:.3f}\t{start}\t{end}\n")
        short = [entry for entry in near if float(entry[2]) < HOLD_FLOOR]
        negative = [entry for entry in near if float(entry[2]) < 0]
        lines.append(f"  {corner}: {len(negative)} hold ends between the clocks below 0 and {len(short)} below "
                     f"+{HOLD_FLOOR:.3f} ns at this skew, listed in {table}")
    if bounds:
        margin, corner, launch, target = min(bounds)
        lines.append(f"  Hold between the clocks passes up to a tester skew of {skew + margin:.3f} ns "
                     f"and keeps +{HOLD_FLOOR:.3f} ns up to {skew + margin - HOLD_FLOOR:.3f} ns "
                     f"({corner}, {launch} to {target})")
    lines.append("")

    # Clock gates
    lines.append("Clock gates with scan_en 0")
    for corner in CORNERS:
        capture = sessions["capture", corner]
        gates = capture.first("gates")
        held = capture.first("gate_enables_held")
        inferred = capture.first("inferred_gating")
        for side, name, floor in (("max", "setup", SETUP_FLOOR), ("min", "hold", HOLD_FLOOR)):
            entry = capture.first("gate_enable", side)
            if entry is None or entry[0] == "none" or gates is None:
                failures.append(f"capture {corner}: no clock gating {name} check")
                continue
            if float(entry[0]) < floor:
                failures.append(f"capture {corner}: clock gating {name} slack {float(entry[0]):+.4f} ns at {entry[3]}")
            lines.append(f"  {corner:16} {name:6} {float(entry[0]):+9.4f}  {entry[2]} -> {entry[3]}")
        if gates and held and inferred:
            lines.append(f"  {corner:16} {gates[0]} integrated gates, {held[0]} enables held constant, "
                         f"inferred gating checks: {inferred[0]}")
            if inferred[0] != "none":
                failures.append(f"capture {corner}: a clock passes a gate other than the integrated cells")
        else:
            failures.append(f"capture {corner}: no clock gate count")
    lines.append("")

    # Scan enable fall
    lines.append("Scan enable falling at 0 ns, timed to every SCE pin once the other figures are out")
    for corner in CORNERS:
        capture = sessions["capture", corner]
        pins = capture.first("scan_enable_pins")
        for side, name, floor in (("max", "setup", SETUP_FLOOR), ("min", "hold", HOLD_FLOOR)):
            entry = capture.first("scan_enable", side)
            if entry is None or entry[0] == "none" or pins is None:
                failures.append(f"capture {corner}: no scan enable {name} path")
                continue
            if float(entry[0]) < floor:
                failures.append(f"capture {corner}: scan enable {name} slack {float(entry[0]):+.4f} ns at {entry[3]}")
            lines.append(f"  {corner:16} {name:6} {float(entry[0]):+9.4f}  {entry[3]} (of {pins[0]} SCE pins)")
    lines.append("")

    minutes = (time.time() - started) / 60
    lines.append(f"Run time {minutes:.1f} min on {args.threads} threads, logs in {args.work}")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    if failures:
        lines.append(f"FAIL capture_sta: {len(failures)} problems, the first: {failures[0]}")
    else:
        setups = ", ".join(f"{corner} setup {float(summary[corner][0][0]):+.3f} hold {float(summary[corner][1][0]):+.3f}"
                           for corner in CORNERS)
        bound = skew + min(bounds)[0]
        lines.append(f"PASS capture_sta: {setups} ns, tester skew {skew:.3f} ns, "
                     f"bound {bound:.3f} ns at zero hold slack and {bound - HOLD_FLOOR:.3f} ns at +{HOLD_FLOOR:.3f}")
    report = "\n".join(lines) + "\n"
    (Path(args.work) / "report.txt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
