#!/usr/bin/env python3
"""Clock edges that reach each gated group of the RTL in the idle window of the locked testbench."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WRAPPER = ROOT / "tools" / "activity.sh"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
           KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"]
GATE_CELL = "sg13g2_slgcp_1"
IDLE_CONFIG = ROOT / "signoff" / "gyantse_rcw_150_idle.toml"
ROOT_CLOCKS = ("clk", "axi_clk")
PERIOD_NS = 6.667
PORTS = ("rfft_valid", "rfft_ready", "dop_req_valid", "dop_req_ready", "dop_rsp_valid", "s_axi_awvalid",
         "s_axi_awready", "s_axi_arvalid", "s_axi_arready")


class CheckError(Exception):
    pass


def run_name(plusargs):
    """A bench run's name as the sign-off command gives it: '+test=random +seed=1' is 'test=random,seed=1'."""
    return ",".join(word.lstrip("+") for word in plusargs.split())


def bench_runs():
    runs = [line.strip() for line in (ROOT / "tb" / "runs.txt").read_text().splitlines() if line.strip()]
    return {run_name(line): line for line in runs}


def power_table(path, seen=()):
    """The [power] table of a sign-off configuration, from the file itself or from its includes."""
    config = tomllib.loads(path.read_text())
    if "power" in config:
        return config["power"], path
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = ROOT / include
        if included not in seen:
            found = power_table(included, seen + (path,))
            if found[0] is not None:
                return found
    return None, path


def window(gates):
    """Run and window from the idle sign-off configuration, or the provisional one while it is missing."""
    if IDLE_CONFIG.exists():
        power, source = power_table(IDLE_CONFIG)
        if power is None:
            raise CheckError(f"{IDLE_CONFIG.relative_to(ROOT)} has no [power] table")
        origin = f"[power] of {source.relative_to(ROOT)}"
    else:
        power = gates.get("provisional_window")
        if power is None:
            raise CheckError(f"no {IDLE_CONFIG.relative_to(ROOT)} and no provisional window")
        origin = "the provisional window of tests/activity/gates.toml"
    for key in ("from_ns", "to_ns"):
        if not isinstance(power.get(key), (int, float)):
            raise CheckError(f"{origin}: {key} is {power.get(key)!r}, not a time in ns")

    runs = bench_runs()
    wanted = power.get("run", power.get("workload"))
    if wanted is None:
        names = [name for name in runs if "workload" in name] or list(runs)[:1]
    else:
        names = [name for name in runs if wanted in (name, runs[name]) or run_name(wanted) == name]
    if len(names) != 1:
        raise CheckError(f"{origin}: run {wanted!r} matches {len(names)} runs of tb/runs.txt")
    return names[0], runs[names[0]], float(power["from_ns"]), float(power["to_ns"]), origin


def structure(files, work):
    """Gate instances with their source clock and the register bits below each, from the elaborated RTL."""
    script = "; ".join([f"read_liberty -lib {path}" for path in LIBERTY] + [
        "read_slang --ignore-assertions --top gyantse_rcw " + " ".join(str(path) for path in files),
        "proc", "flatten", "memory", "opt_clean", f"write_json {work / 'design.json'}"])
    log = work / "structure.log"
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=out, stderr=subprocess.STDOUT, timeout=300,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        raise CheckError(f"elaboration of the RTL failed (exit {status}, {log})")
    module = json.loads((work / "design.json").read_text())["modules"]["gyantse_rcw"]

    clocks = {}
    for name in ROOT_CLOCKS:
        if name not in module["ports"]:
            raise CheckError(f"gyantse_rcw has no port {name}")
        clocks[module["ports"][name]["bits"][0]] = name

    gates = {}
    for cell, data in module["cells"].items():
        if data["type"] == GATE_CELL:
            instance = cell.rsplit(".", 1)[0]
            gates[instance] = {"output": data["connections"]["GCLK"][0], "input": data["connections"]["CLK"][0]}
    outputs = {gate["output"]: instance for instance, gate in gates.items()}

    registers = {net: 0 for net in list(clocks) + list(outputs)}
    other = 0
    for cell, data in module["cells"].items():
        if "dff" in data["type"] or "dlatch" in data["type"]:
            net = data["connections"].get("CLK", data["connections"].get("EN"))[0]
            width = len(data["connections"]["Q"])
            if net in registers:
                registers[net] += width
            else:
                other += width
    if other:
        raise CheckError(f"{other} register bits are clocked neither from a root clock nor from a gate")

    for instance, gate in gates.items():
        gate["registers"] = registers[gate["output"]]
        source, parents = gate["input"], []
        while source in outputs:
            parents.append(outputs[source])
            source = gates[outputs[source]]["input"]
            if len(parents) > len(gates):
                raise CheckError(f"{instance}: gates form a loop")
        if source not in clocks:
            raise CheckError(f"{instance}: its clock comes from neither root clock nor a gate")
        gate["domain"] = clocks[source]
        gate["parent"] = parents[0] if parents else None
    roots = {name: registers[net] for net, name in clocks.items()}
    return gates, roots


def pattern_match(pattern, instance):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), instance) is not None


def write_binds(path, config):
    resets = {name: config["domains"][name]["reset"] for name in ROOT_CLOCKS}
    idle = config["idle"]
    connections = [f".clk(clk)", ".axi_clk(axi_clk)", f".core_reset({resets['clk']})",
                   f".axi_reset({resets['axi_clk']})", f".port_enable({idle['port_enable']})",
                   f".cube_idle({idle['cube_idle']})"] + [f".{port}({port})" for port in PORTS]
    path.write_text(
        f"// Written by tests/activity/run.py from tests/activity/gates.toml\n"
        f"bind rcw_clock_gate activity_gate_probe activity_probe (.clk(clk), .gated_clock(gated_clock));\n"
        f"bind gyantse_rcw activity_top_probe activity_probe (\n  " + ",\n  ".join(connections) + ");\n")


def simulate(work, files, plusargs, name, timeout):
    listing = work / "files.f"
    listing.write_text("".join(f"{path}\n" for path in [HERE / "activity_probe.sv"] + files
                               + [ROOT / "tb" / "gyantse_rcw_tb.sv", work / "binds.sv"]))
    log = work / f"{name}.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run([str(WRAPPER), str(listing)] + plusargs, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT, env=dict(os.environ, THREADS="1")).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, log.read_text(), log


def parse(text, log):
    probes = {}
    for match in re.finditer(r"^ACTIVITY_GATE (\S+) passed=(\d+) window=(\d+) window_unknown=(\d+) "
                             r"core_reset=(\d+) axi_reset=(\d+) last=(-?[\d.]+)$", text, re.M):
        instance = re.sub(r"^gyantse_rcw_tb\.dut\.", "", match.group(1)).rsplit(".", 1)[0]
        probes[instance] = dict(zip(("passed", "window", "window_unknown", "clk", "axi_clk"),
                                    (int(value) for value in match.groups()[1:6])))
        probes[instance]["last"] = float(match.group(7))
    roots = {}
    for match in re.finditer(r"^ACTIVITY_ROOT (\w+) edges=(\d+) window=(\d+) reset=(\d+) reset_unknown=(\d+)$",
                             text, re.M):
        roots[match.group(1)] = dict(zip(("edges", "window", "reset", "reset_unknown"),
                                         (int(value) for value in match.groups()[1:])))
    axi = re.search(r"^ACTIVITY_AXI window writes=(\d+) reads=(\d+)$", text, re.M)
    if "ACTIVITY_END" not in text or set(roots) != set(ROOT_CLOCKS) or not axi:
        raise CheckError(f"the probes' summary is missing or incomplete ({log})")
    return probes, roots, (int(axi.group(1)), int(axi.group(2)))


def find_window(files, work, timeout):
    """Longest idle stretch of every bench run, for a provisional window."""
    best = None
    for name, plusargs in bench_runs().items():
        status, text, log = simulate(work, files, plusargs.split() + [f"+period_ns={PERIOD_NS}"], name, timeout)
        if status != 0 or not re.search(r"^BENCH PASS", text, re.M):
            raise CheckError(f"run {name} did not pass (exit {status}, {log})")
        stretches = [(float(end) - float(start), float(start), float(end)) for start, end in
                     re.findall(r"^ACTIVITY_IDLE from=([\d.]+) to=([\d.]+)", text, re.M)]
        longest = max(stretches, default=(0.0, 0.0, 0.0))
        print(f"{name:22} longest idle stretch {longest[0]:9.3f} ns, {longest[1]:.3f} to {longest[2]:.3f} ns")
        if best is None or longest[0] > best[0]:
            best = longest + (name,)
    print(f"longest: run {best[3]}, from_ns = {best[1]:.3f}, to_ns = {best[2]:.3f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", type=Path, help="RTL files, package first (default: design.json's)")
    parser.add_argument("--gates", type=Path, default=HERE / "gates.toml")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--find-window", action="store_true", help="print the longest idle stretch of every run")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one bench run")
    args = parser.parse_args()

    start = time.monotonic()
    config = tomllib.loads(args.gates.read_text())
    files = [path.resolve() for path in args.rtl] if args.rtl else \
        [ROOT / path for path in json.loads((ROOT / "design.json").read_text())["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    args.work.mkdir(parents=True, exist_ok=True)
    write_binds(args.work / "binds.sv", config)
    if args.find_window:
        return find_window(files, args.work, args.timeout)

    name, plusargs, from_ns, to_ns, origin = window(config)
    if not to_ns > from_ns:
        raise CheckError(f"{origin}: the window {from_ns} to {to_ns} ns is empty")
    gates, root_registers = structure(files, args.work)
    print(f"activity: {len(gates)} gates, run {name}, window {from_ns:.3f} to {to_ns:.3f} ns from {origin}")

    status, text, log = simulate(args.work, files, plusargs.split() + [
        f"+period_ns={PERIOD_NS}", f"+activity_from_ns={from_ns}", f"+activity_to_ns={to_ns}"], name, args.timeout)
    problems = []
    if status != 0 or not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        problems.append(f"the bench run {name} did not pass with the probes in (exit {status}, {log})")
    probes, roots, (writes, reads) = parse(text, log)
    if roots["clk"]["window"] == 0:
        problems.append("the window holds no core_clk edge")
    for clock in ROOT_CLOCKS:
        if roots[clock]["reset"] == 0:
            problems.append(f"no {clock} edge with its domain's reset asserted")
    missing = sorted(set(gates) - set(probes))
    if missing:
        problems.append(f"{len(missing)} gates of the elaborated RTL have no probe output: {', '.join(missing[:4])}")

    # Gates inside code that synthesis skips (ungated reference copies, say) are probed but not judged
    simulation_only = sorted(set(probes) - set(gates))

    entries = config.get("gate", [])
    for entry in entries:
        if entry.get("idle") not in ("closed", "open") or not entry.get("pattern"):
            raise CheckError(f"entry {entry} needs a pattern and idle = closed or open")
        if entry.get("reset", "open") not in ("open", "load condition"):
            raise CheckError(f"entry {entry['pattern']} has an unknown reset rule {entry['reset']!r}")
        if entry.get("reset") == "load condition" and not entry.get("reset_reason", "").strip():
            raise CheckError(f"entry {entry['pattern']} keeps its load condition in reset with no reason")
        if (entry["idle"] == "open" or entry.get("settle_edges")) and not entry.get("reason", "").strip():
            raise CheckError(f"entry {entry['pattern']} is allowed to pass edges in the window with no reason")
    used = set()

    print(f"\n{'gate':62} {'group':16} {'domain':7} {'regs':>5} {'window':>7} {'reset':>11}  verdict")
    for clock in ROOT_CLOCKS:
        print(f"{'(root) ' + clock:62} {'ungated':16} {clock:7} {root_registers[clock]:5} {roots[clock]['window']:7} "
              f"{roots[clock]['reset']:5}/{roots[clock]['reset']:<5}  root")
    for instance in sorted(gates, key=lambda item: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", item)]):
        gate, probe = gates[instance], probes.get(instance)
        entry = next((item for item in entries if pattern_match(item["pattern"], instance)), None)
        verdicts = []
        if entry is None:
            verdicts.append("in no entry")
        else:
            used.add(entry["pattern"])
        if probe is None:
            print(f"{instance:62} no probe output")
            continue
        in_reset, passed = roots[gate["domain"]]["reset"], probe[gate["domain"]]
        settle = entry.get("settle_edges", 0) if entry is not None else 0
        early = probe["window"] <= settle and probe["last"] < from_ns + settle * PERIOD_NS
        if entry is not None and entry["idle"] == "closed" and (probe["window"] and not early or probe["window_unknown"]):
            verdicts.append(f"OPEN IN IDLE ({probe['window']} edges, {probe['window_unknown']} unknown)")
        held_in_reset = entry is not None and entry.get("reset") == "load condition"
        if passed < in_reset and not held_in_reset:
            verdicts.append(f"STOPS {in_reset - passed} EDGES IN RESET")
        elif passed > in_reset:
            verdicts.append(f"passes {passed - in_reset} edges in reset that its root clock does not have")
        if gate["registers"] == 0:
            verdicts.append("no registers")
        problems += [f"{instance}: {verdict.lower()}" for verdict in verdicts]
        if verdicts:
            verdict = "; ".join(verdicts)
        elif entry["idle"] == "open":
            verdict = f"open, {entry['reason']}"
        else:
            verdict = f"closed after {probe['window']} edges" if probe["window"] else "closed"
        print(f"{instance:62} {entry['group'] if entry else '-':16} {gate['domain']:7} {gate['registers']:5} "
              f"{probe['window']:7} {passed:5}/{in_reset:<5}  {verdict}")

    print(f"\nwindow: {roots['clk']['window']} core_clk and {roots['axi_clk']['window']} axi_clk edges, "
          f"AXI accesses in it: {writes} writes, {reads} reads")
    if simulation_only:
        print(f"note: {len(simulation_only)} gates in simulation-only code are not judged, first "
              f"{', '.join(simulation_only[:3])}")
    unused = [entry["pattern"] for entry in entries if entry["pattern"] not in used]
    if unused:
        print(f"note: entries that match no gate: {', '.join(unused)}")

    elapsed = time.monotonic() - start
    if problems:
        for problem in problems[:40]:
            print(f"    {problem}")
        more = f", {len(problems) - 40} more not shown" if len(problems) > 40 else ""
        opened = sum("open in idle" in problem for problem in problems)
        stopped = sum("edges in reset" in problem for problem in problems)
        print(f"FAIL activity: {opened} gates open in idle, {stopped} gates stop edges in reset, "
              f"{len(problems) - opened - stopped} other problems{more} ({elapsed:.0f} s)")
        return 1
    kept = sum(1 for instance in gates
               if (entry := next((item for item in entries if pattern_match(item["pattern"], instance)), None))
               and entry.get("reset") == "load condition")
    print(f"PASS activity: every gate closed in idle stays closed in the window, and every gate passes every edge "
          f"in reset but the {kept} that keep their load condition there ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL activity: {error}")
        sys.exit(1)
