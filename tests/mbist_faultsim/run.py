#!/usr/bin/env python3
"""MBIST fault simulation of the final netlist: which faults the March C- run finds at the AXI port."""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict, deque
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests"))
from gate_netlist import Drivers, Library, Netlist  # noqa: E402

WRAPPER = ROOT / "tools" / "mbist_faultsim.sh"
INJECT = ROOT / "tests" / "atpg" / "inject.py"
TESTBENCH = HERE / "mbist_faultsim_tb.sv"

CLASSES = ("AU", "AB", "ND")
RESULTS = ("detected", "undetected", "unknown", "timeout")
GROUPS = 4
SLICES = 3
BANKS = GROUPS * SLICES
FAIL_REGISTER = "u_cube.u_banks.gen_group[{group}].gen_slice[{slice}].fail$_DFF_P_"
ACTIVE_REGISTER = "u_cube.u_mbist.active$_DFFE_PP_"
AXI_OUTPUTS = ("s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
               "s_axi_rdata", "s_axi_rresp")
POLL_GAP = 32
PASS_STATUS = "00000006"
PASS_FAIL = "00000000"

# Faults that March C- must find, at the pins of bank g1_s2 and at its group register.
# A_MEN stuck at 0 leaves the model's read register unknown, so it is found through the power-up pair.
CONTROL_BASE = 90_000_000
CONTROLS = (
    ("u_cube.u_banks.u_bank_g1_s2.u_macro/A_MEN", 0),
    ("u_cube.u_banks.u_bank_g1_s2.u_macro/A_WEN", 1),
    ("u_cube.u_banks.u_bank_g1_s2.u_macro/A_ADDR[3]", 1),
    ("u_cube.u_banks.u_bank_g1_s2.u_macro/A_DIN[40]", 0),
    ("u_cube.u_banks.gen_group[1].gen_slice[2].dout_register[40]$_DFF_P_/D", 1),
)


def read_faults(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    faults = list(csv.DictReader(rows, delimiter="\t"))
    for column in ("id", "site", "stuck", "class", "cause", "unit"):
        if faults and column not in faults[0]:
            raise ValueError(f"{path}: no column {column}")
    return faults


def split_site(site):
    match = re.fullmatch(r"(.+)/([A-Za-z_]\w*)(?:\[(\d+)\])?", site)
    if not match:
        return None, site, None
    return match.group(1), match.group(2), None if match.group(3) is None else int(match.group(3))


class Cones:
    """Forward cones of fault sites, cut at the banks' fail registers."""

    def __init__(self, netlist):
        library = Library()
        drivers = Drivers(netlist, library)
        self.netlist = netlist
        self.loads = drivers.loads
        self.driver = drivers.driver
        self.directions = library.directions
        self.outputs = {name: [net for pin in library.outputs(cell) for net in pins.get(pin, [])]
                        for name, (cell, pins) in netlist.instances.items()}
        self.fails = {FAIL_REGISTER.format(group=group, slice=slice_number): SLICES * group + slice_number
                      for group in range(GROUPS) for slice_number in range(SLICES)}
        missing = [name for name in list(self.fails) + [ACTIVE_REGISTER] if name not in netlist.instances]
        if missing:
            raise ValueError(f"no register {missing[0]} in the netlist")
        self.axi = {bit for port in AXI_OUTPUTS for bit in netlist.port_bits(port)}
        self.feeds_fail = self.backward(self.fails)

    def backward(self, starts):
        seen = set(starts)
        queue = deque(starts)
        while queue:
            instance = queue.popleft()
            _, pins = self.netlist.instances[instance]
            outputs = set(self.outputs[instance])
            for pin, nets in pins.items():
                if pin == "SCD":
                    continue
                for net in nets:
                    if net in outputs:
                        continue
                    kind, source, _ = self.driver.get(net, (None, None, None))
                    while kind == "assign":
                        kind, source, _ = self.driver.get(source, (None, None, None))
                    if kind == "cell" and source not in seen:
                        seen.add(source)
                        queue.append(source)
        return seen

    def forward(self, site):
        """Instances reached, fail registers reached, and why the cone is not eligible (or None)."""
        instance, pin, bit = split_site(site)
        reached = set()
        fails = set()
        if instance is None:
            nets = [pin]
        else:
            if instance not in self.netlist.instances:
                raise ValueError(f"no instance for site {site}")
            cell, pins = self.netlist.instances[instance]
            if pin not in pins:
                raise ValueError(f"no pin for site {site}")
            bits = pins[pin]
            net = bits[0 if bit is None else len(bits) - 1 - bit]
            if self.directions[cell].get(pin) == "OUTPUT":
                nets = [net]
            else:
                # An input pin faults its own cell alone. On a scan enable pin it selects that flop's
                # scan data, which comes from outside the cone.
                reached.add(instance)
                if instance in self.fails:
                    return reached, {instance}, None
                if instance == ACTIVE_REGISTER:
                    return reached, fails, "reaches the controller's active flag"
                nets = list(self.outputs[instance])
        seen = set(nets)
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            if net in self.axi:
                return reached, fails, f"reaches the AXI port ({net})"
            for load, load_pin, _ in self.loads.get(net, []):
                if load is None:
                    following = [load_pin]
                else:
                    # Scan data is not selected in functional mode, unless the fault reaches a scan enable
                    if load_pin == "SCD":
                        continue
                    if load_pin == "SCE":
                        return reached, fails, "reaches a scan enable"
                    if load in reached:
                        continue
                    reached.add(load)
                    if load in self.fails:
                        fails.add(load)
                        continue
                    if load == ACTIVE_REGISTER:
                        return reached, fails, "reaches the controller's active flag"
                    following = self.outputs[load]
                for item in following:
                    if item not in seen:
                        seen.add(item)
                        queue.append(item)
        return reached, fails, None

    def classify(self, site):
        """Fail-register mask and the cone's cells that can reach a fail register, or the reason to run alone."""
        reached, fails, reason = self.forward(site)
        if reason:
            return None, None, reason
        mask = 0
        for name in fails:
            mask |= 1 << self.fails[name]
        return mask, frozenset(reached & self.feeds_fail), None


def make_groups(faults, masks, relevant, size):
    """Faults whose relevant cells are pairwise disjoint, at most size to a group."""
    groups = []
    for fault in faults:
        mask = masks[fault["id"]]
        cells = relevant[fault["id"]]
        for group in groups:
            # Faults that reach the same fail register always share cells
            if len(group["members"]) < size and not group["mask"] & mask and group["used"].isdisjoint(cells):
                group["members"].append(fault)
                group["mask"] |= mask
                group["used"] |= cells
                break
        else:
            groups.append({"members": [fault], "mask": mask, "used": set(cells)})
    return [group["members"] for group in groups]


def simulate(files, plusargs, log, timeout):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run([str(WRAPPER), str(files)] + plusargs, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, THREADS="1")).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return parse_run(status, log.read_text(), time.monotonic() - start, log)


def parse_run(status, text, seconds, log):
    run = {"seconds": seconds, "log": log, "problem": None, "active_unknown": "MBIST_FAULTSIM ACTIVE" in text, "detected": False, "unknown": False, "status": "-",
           "fail": "-", "banks": {}, "group_done": "MBIST_FAULTSIM GROUP" in text, "differs": -1,
           "axi_unknown": -1, "strobes": None, "length": None}
    errors = [line.strip() for line in text.splitlines() if re.match(r"\s*(ERROR|%Error|Error|[a-z]+: error)", line)]
    if status != 0:
        run["problem"] = f"simulator exit {status}"
    elif errors:
        run["problem"] = errors[0]
    elif "MBIST_FAULTSIM END" not in text:
        run["problem"] = "no end line"
    for match in re.finditer(r"^MBIST_FAULTSIM BANK (\d+) edge=(-?\d+) kind=(\w+)", text, re.M):
        run["banks"][int(match.group(1))] = (int(match.group(2)), match.group(3))
    if run["problem"] is None and len(run["banks"]) != BANKS:
        run["problem"] = "no line for every bank"
    result = re.search(r"^MBIST_FAULTSIM RESULT status=(\S+) fail=(\S+) strobes=(\d+) unknown=(-?\d+) "
                       r"differs=(-?\d+)", text, re.M)
    if result:
        run["status"], run["fail"] = result.group(1), result.group(2)
        run["strobes"] = int(result.group(3))
        run["axi_unknown"] = int(result.group(4))
        run["differs"] = int(result.group(5))
    elif run["problem"] is None and not run["group_done"]:
        run["problem"] = "no result line"
    run["detected"] = "MBIST_FAULTSIM DETECTED" in text or run["differs"] >= 0
    run["unknown"] = run["axi_unknown"] >= 0
    length = re.search(r"^MBIST_FAULTSIM LENGTH polls=(\d+) busy=(\S+)", text, re.M)
    if length:
        run["length"] = (int(length.group(1)), length.group(2))
    return run


def single_result(run):
    if run["problem"]:
        return "timeout"
    if run["detected"]:
        return "detected"
    return "unknown" if run["unknown"] else "undetected"


def group_result(run, mask):
    """A member's result from the first edge at which one of its fail registers leaves 0."""
    events = [run["banks"][bank] for bank in range(BANKS) if mask >> bank & 1 and run["banks"][bank][0] >= 0]
    if not events:
        return "unknown" if run["group_done"] else "undetected"
    first = min(edge for edge, _ in events)
    return "detected" if any(kind == "one" for edge, kind in events if edge == first) else "unknown"


class Work:
    def __init__(self, args):
        self.args = args
        self.folder = args.work
        self.pool = ThreadPoolExecutor(max_workers=max(1, args.jobs))
        self.runs = Counter()
        self.run_seconds = Counter()

    def run(self, copy, plusargs, name):
        files = self.folder / "copies" / f"{copy}.f"
        log = self.folder / "logs" / f"{name}.log"
        return simulate(files, plusargs, log, self.args.timeout)

    def submit(self, kind, copy, plusargs, name):
        self.runs[kind] += 1

        def task():
            run = self.run(copy, plusargs, name)
            self.run_seconds[kind] += run["seconds"]
            return run
        return self.pool.submit(task)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--cause", action="append", help="simulate only faults of these causes")
    parser.add_argument("--ids", type=Path, help="file of fault ids to simulate")
    parser.add_argument("--batch", type=int, default=500, help="faults in one netlist copy")
    parser.add_argument("--group", type=int, default=12, help="faults in one group run")
    parser.add_argument("--alone", action="store_true", help="run every fault alone, with no group runs")
    parser.add_argument("--sample", type=int, default=60, help="group decisions checked by runs alone")
    parser.add_argument("--margin", type=int, default=1024, help="axi cycles past the fault-free run's length")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    args = parser.parse_args()
    started = time.monotonic()

    for path in (args.netlist, args.faults, WRAPPER, INJECT, TESTBENCH):
        if not path.is_file():
            raise ValueError(f"missing {path}")
    all_faults = read_faults(args.faults)
    by_id = {fault["id"]: fault for fault in all_faults}
    if len(by_id) != len(all_faults):
        raise ValueError(f"{args.faults}: fault ids are not unique")
    chosen = [fault for fault in all_faults if fault["class"] in CLASSES]
    if args.cause:
        chosen = [fault for fault in chosen if fault["cause"] in args.cause]
    if args.ids:
        wanted = set(args.ids.read_text().split())
        unknown_ids = wanted - set(by_id)
        if unknown_ids:
            raise ValueError(f"{len(unknown_ids)} ids of {args.ids} are not in {args.faults}")
        chosen = [fault for fault in chosen if fault["id"] in wanted]
    if any(int(fault["id"]) >= CONTROL_BASE for fault in all_faults):
        raise ValueError(f"fault ids reach {CONTROL_BASE}, where the control faults are numbered")
    controls = [{"id": str(CONTROL_BASE + number), "site": site, "stuck": str(stuck), "class": "control",
                 "cause": "control", "unit": "u_cube.u_banks"} for number, (site, stuck) in enumerate(CONTROLS)]

    folder = args.work
    for sub in ("copies", "logs"):
        (folder / sub).mkdir(parents=True, exist_ok=True)
    work = Work(args)
    print(f"mbist_faultsim: {len(chosen)} faults of class {', '.join(CLASSES)} of {len(all_faults)} in {args.faults}, "
          f"{len(controls)} control faults, {args.jobs} jobs")

    # Cones, which decide how faults share a run
    netlist = Netlist(args.netlist)
    cones = Cones(netlist)
    masks = {}
    relevant = {}
    alone = {}
    for fault in controls + chosen:
        mask, cells, reason = cones.classify(fault["site"])
        if reason:
            alone[fault["id"]] = reason
        else:
            masks[fault["id"]] = mask
            relevant[fault["id"]] = cells
    if args.alone:
        alone.update({fault_id: "every fault run alone" for fault_id in masks})
        masks.clear()
        relevant.clear()
    traced = time.monotonic() - started
    print(f"mbist_faultsim: cones traced in {traced:.0f} s, {len(alone)} faults run alone")

    # Netlist copies. Faults are dealt to the copies by bank, so that every copy holds faults of every
    # bank and its group runs can be full.
    count = max(1, -(-len(chosen) // args.batch))
    dealt = sorted(chosen, key=lambda fault: (masks.get(fault["id"], -1), int(fault["id"])))
    batches = [dealt[number::count] for number in range(count)]
    batches[0] = controls + batches[0]
    injections = []
    for number, batch in enumerate(batches):
        listing = folder / "copies" / f"batch{number}.tsv"
        with open(listing, "w") as out:
            out.write("id\tsite\tstuck\n")
            out.writelines(f"{fault['id']}\t{fault['site']}\t{fault['stuck']}\n" for fault in batch)
        injections.append(work.pool.submit(make_copy, args.netlist, listing, folder / "copies" / f"batch{number}.v",
                                           batch))
    del netlist

    for number, injection in enumerate(injections):
        injection.result()
        (folder / "copies" / f"batch{number}.f").write_text(f"{folder.resolve() / 'copies' / f'batch{number}.v'}\n"
                                                            f"{TESTBENCH}\n")
    copy_of = {fault["id"]: f"batch{number}" for number, batch in enumerate(batches) for fault in batch}
    local_of = {fault["id"]: index for batch in batches for index, fault in enumerate(batch)}

    # Fault-free run: length, then the recorded program
    checks = []
    calibration = work.run("batch0", ["+polls=-1"], "fault_free_length")
    if calibration["problem"] or not calibration["length"] or calibration["length"][1] != "0":
        raise ValueError(f"fault-free run did not finish: {calibration['problem'] or calibration['length']} "
                         f"({calibration['log']})")
    polls = calibration["length"][0] - 1
    reference = folder / "fault_free.hex"
    program = [f"+polls={polls}", f"+margin={args.margin}"]
    good = work.run("batch0", program + [f"+record={reference}"], "fault_free")
    strobes = reference.read_text().split() if reference.is_file() else []
    good_ok = (not good["problem"] and good["status"] == PASS_STATUS and good["fail"] == PASS_FAIL
               and all(re.fullmatch(r"[0-9a-f]{10}", value) for value in strobes))
    checks.append((good_ok, f"fault-free run reads MBIST_STATUS {good['status']} MBIST_FAIL {good['fail']} "
                            f"({len(strobes)} strobes, {'all known' if good_ok else 'problem: ' + str(good['problem'])})"))
    quiet = all(values == (-1, "none") for values in good["banks"].values()) and len(good["banks"]) == BANKS
    checks.append((quiet, "fail registers of the fault-free run stay 0 from the reset to the last read"))
    if not good_ok or not quiet:
        return finish(folder, args, checks, started, work, [], {}, {}, all_faults, chosen)
    program.append(f"+reference={reference}")

    # Each copy with no fault selected must read as the fault-free run, at both power-up contents too
    copy_checks = [(f"copy batch{number} ({len(batch)} faults)", work.submit("fault-free", f"batch{number}", program,
                                                                            f"fault_free_batch{number}"))
                   for number, batch in enumerate(batches)]
    copy_checks += [(f"copy batch0 with the banks at power-up content {value}",
                     work.submit("fault-free", "batch0", program + [f"+bank_init={value}"], f"fault_free_init{value}"))
                    for value in (0, 1)]
    copy_checks.append(("copy batch0 with the fail registers held",
                        work.submit("fault-free", "batch0", program + ["+fail_hold"], "fault_free_hold")))

    fault_of = {fault["id"]: fault for fault in controls + chosen}
    control_ids = {fault["id"] for fault in controls}
    decided = {}
    evidence = defaultdict(dict)
    problems = []

    def record(fault_id, result, rule, run, seconds):
        evidence[fault_id]["seconds"] = evidence[fault_id].get("seconds", 0.0) + seconds
        if fault_id in control_ids:
            evidence[fault_id]["group"] = result
            return
        decided[fault_id] = result
        evidence[fault_id].update({"rule": rule, "run": run})

    def run_alone(fault_id, kind, extra=(), tag=""):
        return work.submit(kind, copy_of[fault_id], program + [f"+fault={fault_id}"] + list(extra),
                           f"fault{fault_id}{tag}")

    def run_groups(fault_ids, extra, tag):
        by_copy = defaultdict(list)
        for fault_id in fault_ids:
            by_copy[copy_of[fault_id]].append(fault_of[fault_id])
        runs = []
        for copy, faults in by_copy.items():
            for index, group in enumerate(make_groups(faults, masks, relevant, args.group)):
                selection = sum(1 << local_of[fault["id"]] for fault in group)
                plusargs = program + list(extra) + ["+fail_hold", f"+fault_group={selection:x}"]
                plusargs += [f"+mask{position}={masks[fault['id']]:03x}" for position, fault in enumerate(group)]
                runs.append((group, work.submit("group", copy, plusargs, f"group_{copy}_{index}{tag}")))
        return runs

    def collect(runs):
        """Each member's result, run and share of the run time; None for members of a failed run."""
        results = {}
        for group, future in runs:
            run = future.result()
            if run["active_unknown"] and not run["problem"]:
                run["problem"] = "the controller's active flag went unknown"
            if run["problem"]:
                problems.append(f"{run['log'].name}: {run['problem']}")
                results.update({fault["id"]: (None, run, run["seconds"] / len(group)) for fault in group})
                continue
            members = {fault["id"]: group_result(run, masks[fault["id"]]) for fault in group}
            if all(result == "undetected" for result in members.values()) and (run["differs"] >= 0 or run["unknown"]):
                checks.append((False, f"{run['log'].name}: AXI reads differ from the fault-free run but no member's "
                                      f"fail register was set"))
            results.update({fault_id: (result, run, run["seconds"] / len(group)) for fault_id, result in members.items()})
        return results

    # Group runs in three states, then the faults left unknown at both power-up contents
    grouped = [fault["id"] for fault in controls + chosen if fault["id"] in masks]
    first_runs = run_groups(grouped, [], "")
    pending = {fault["id"]: run_alone(fault["id"], "alone") for fault in controls + chosen
               if fault["id"] not in masks or fault["id"] in control_ids}
    first = collect(first_runs)
    unknown_ids = [fault_id for fault_id, (result, _, _) in first.items() if result == "unknown"]
    pair_runs = [run_groups(unknown_ids, [f"+bank_init={value}"], f"_init{value}") for value in (0, 1)]
    for fault_id, (result, run, share) in first.items():
        if result is None and fault_id not in pending:
            pending[fault_id] = run_alone(fault_id, "alone")
        elif result in ("detected", "undetected"):
            record(fault_id, result, "fail register, group run", run, share)
        elif result == "unknown":
            evidence[fault_id]["seconds"] = share
    pair_results = [collect(runs) for runs in pair_runs]
    for fault_id in unknown_ids:
        (low, run, low_share), (high, _, high_share) = pair_results[0][fault_id], pair_results[1][fault_id]
        if low is None or high is None:
            if fault_id not in pending:
                pending[fault_id] = run_alone(fault_id, "alone")
        elif low == high == "detected":
            record(fault_id, "detected", "fail register at both power-up contents, group runs", run,
                   low_share + high_share)
        else:
            record(fault_id, "unknown", f"fail register unknown, at power-up 0 {low}, at 1 {high}, group runs", run,
                   low_share + high_share)

    # Group decisions checked by runs alone to the last read
    checked = [fault_id for fault_id in decided if evidence[fault_id]["rule"].startswith("fail register")
               and decided[fault_id] != "unknown"]
    sample_runs = {}
    for fault_id in choose_sample(checked, decided, evidence, args.sample):
        if "power-up" in evidence[fault_id]["rule"]:
            sample_runs[fault_id] = [run_alone(fault_id, "check", [f"+bank_init={value}"], f"_check{value}")
                                     for value in (0, 1)]
        else:
            sample_runs[fault_id] = [run_alone(fault_id, "check", tag="_check")]

    # Runs alone, and the power-up pair for a fault that leaves only unknown differences
    retried = set()
    pairs = {}
    while pending:
        fault_id, future = next(iter(pending.items()))
        del pending[fault_id]
        run = future.result()
        result = single_result(run)
        if result == "timeout" and fault_id not in retried:
            retried.add(fault_id)
            pending[fault_id] = run_alone(fault_id, "retry", tag="_retry")
            continue
        evidence[fault_id]["seconds"] = evidence[fault_id].get("seconds", 0.0) + run["seconds"]
        evidence[fault_id]["alone"] = result
        if fault_id not in control_ids:
            decided[fault_id] = result
            evidence[fault_id].update({"rule": "AXI reads, run alone", "run": run})
        if result == "unknown":
            pairs[fault_id] = [run_alone(fault_id, "power-up", [f"+bank_init={value}"], f"_init{value}")
                               for value in (0, 1)]
    for fault_id, futures in pairs.items():
        runs = [future.result() for future in futures]
        results = [single_result(run) for run in runs]
        evidence[fault_id]["pair"] = results
        evidence[fault_id]["seconds"] += sum(run["seconds"] for run in runs)
        if results == ["detected", "detected"]:
            evidence[fault_id]["alone"] = "detected"
            if fault_id not in control_ids:
                decided[fault_id] = "detected"
                evidence[fault_id]["rule"] = "AXI reads at both power-up contents, run alone"
        elif "timeout" in results and fault_id not in control_ids:
            decided[fault_id] = "timeout"

    # Checks
    for title, future in copy_checks:
        run = future.result()
        clean = (not run["problem"] and not run["detected"] and not run["unknown"]
                 and all(values == (-1, "none") for values in run["banks"].values()))
        checks.append((clean, f"{title}, no fault selected, reads as the fault-free run with quiet fail registers"
                              + ("" if clean else f": {run['problem'] or 'it differs'} ({run['log']})")))
    if problems:
        checks.append((True, f"{len(problems)} group runs failed and their faults were run alone "
                             f"(first: {problems[0]})"))
    for fault in controls:
        record_of = evidence.get(fault["id"], {})
        alone_result = record_of.get("alone")
        group = record_of.get("group")
        group_text = group or "not grouped, " + alone.get(fault["id"], "no group result")
        ok = alone_result == "detected" and group in (None, "detected")
        checks.append((ok, f"control {fault['site']} stuck-at-{fault['stuck']}: alone {alone_result}"
                           + (" (power-up pair)" if record_of.get("pair") else "") + f", group {group_text}"))
    disagreements = []
    for fault_id, futures in sample_runs.items():
        runs = [future.result() for future in futures]
        results = [single_result(run) for run in runs]
        want = [decided[fault_id]] * len(runs)
        if results != want:
            disagreements.append(f"{fault_id} group {decided[fault_id]} alone {'/'.join(results)} ({runs[0]['log']})")
    checks.append((not disagreements and (bool(sample_runs) or not checked),
                   f"{len(sample_runs)} group decisions repeated alone to the last read, "
                   f"{len(disagreements)} disagree" + (f" (first: {disagreements[0]})" if disagreements else "")))
    return finish(folder, args, checks, started, work, chosen, decided, evidence, all_faults, chosen,
                  alone=alone, unknown_in_groups=unknown_ids, pairs=pairs, traced=traced, polls=polls)


def make_copy(netlist, listing, copy, batch):
    """The injected copy, with a group select beside the single one and the fail registers brought out."""
    result = subprocess.run([sys.executable, str(INJECT), str(netlist), str(listing), "--out", str(copy)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"fault injection of {listing} failed: {(result.stdout + result.stderr).strip()[-300:]}")
    text = copy.read_text()

    # Each fail register drives rcw_fail_seen, and its old net takes 0 under +fail_hold
    extra = [f"  wire [{BANKS - 1}:0] rcw_fail_seen;", "  reg rcw_fail_hold;",
             "  initial rcw_fail_hold = $test$plusargs(\"fail_hold\");"]
    for group in range(GROUPS):
        for slice_number in range(SLICES):
            bank = SLICES * group + slice_number
            name = "\\" + FAIL_REGISTER.format(group=group, slice=slice_number)
            found = list(re.finditer(rf"^ *sg13g2_\w+ +{re.escape(name)} *\(", text, re.M))
            if len(found) != 1:
                raise ValueError(f"{copy}: fail register of bank {bank} found {len(found)} times")
            end = text.index(");", found[0].end())
            statement = text[found[0].end():end]
            output = re.search(r"\.Q\((.*?)\)\s*(,|$)", statement, re.S)
            if not output:
                raise ValueError(f"{copy}: fail register of bank {bank} has no Q")
            net = output.group(1).strip()
            if net.startswith("\\"):
                net += " "
            statement = statement[:output.start(1)] + f"rcw_fail_seen[{bank}]" + statement[output.end(1):]
            text = text[:found[0].end()] + statement + text[end:]
            extra.append(f"  assign {net} = rcw_fail_hold ? 1'b0 : rcw_fail_seen[{bank}];")

    head = "  integer rcw_fault_select;\n"
    position = text.rindex(head)
    local = {fault["id"]: index for index, fault in enumerate(batch)}
    tail = re.sub(r"\(rcw_fault_select == (\d+)\)",
                  lambda match: f"(rcw_fault_select == {match.group(1)} || rcw_fault_group[{local[match.group(1)]}])",
                  text[position:])
    extra += [f"  reg [{len(batch) - 1}:0] rcw_fault_group;",
              "  initial if (!$value$plusargs(\"fault_group=%h\", rcw_fault_group)) rcw_fault_group = '0;"]
    copy.write_text(text[:position] + "\n".join(extra) + "\n" + tail)


def choose_sample(fault_ids, decided, evidence, count):
    """Spread evenly over each kind of group decision, in proportion and at least a few of each."""
    kinds = defaultdict(list)
    for fault_id in sorted(fault_ids, key=int):
        kinds[(decided[fault_id], evidence[fault_id]["rule"])].append(fault_id)
    chosen = []
    for ids in kinds.values():
        take = min(len(ids), max(5, round(count * len(ids) / max(1, len(fault_ids)))))
        step = len(ids) / take
        chosen += [ids[int(index * step)] for index in range(take)]
    return chosen


def finish(folder, args, checks, started, work, chosen, decided, evidence, all_faults, selected, alone=None,
           unknown_in_groups=(), pairs=None, traced=0.0, polls=None):
    alone = alone or {}
    pairs = pairs or {}
    credit = folder / "credit.tsv"
    with open(credit, "w") as out:
        out.write("id\tsite\tstuck\tresult\tstatus\tfail\tseconds\n")
        for fault in chosen:
            record = evidence.get(fault["id"], {})
            run = record.get("run")
            alone_run = record.get("rule", "").startswith("AXI")
            status = run["status"] if run and alone_run else "-"
            fail = run["fail"] if run and alone_run else "-"
            out.write(f"{fault['id']}\t{fault['site']}\t{fault['stuck']}\t{decided.get(fault['id'], 'timeout')}\t"
                      f"{status}\t{fail}\t{record.get('seconds', 0.0):.1f}\n")
    with open(folder / "decisions.tsv", "w") as out:
        out.write("id\tresult\trule\tlog\n")
        for fault in chosen:
            record = evidence.get(fault["id"], {})
            log = record["run"]["log"].name if record.get("run") else "-"
            out.write(f"{fault['id']}\t{decided.get(fault['id'], 'timeout')}\t{record.get('rule', '-')}\t{log}\n")

    # Every row names a fault of the list with its site and stuck value
    listed = {(fault["id"], fault["site"], fault["stuck"]) for fault in read_faults(args.faults)}
    with open(credit) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    strays = [row["id"] for row in rows if (row["id"], row["site"], row["stuck"]) not in listed]
    checks.append((not strays and len(rows) == len(chosen),
                   f"{len(rows)} rows of credit.tsv, {len(strays)} not in the fault list with the same site and value"))
    timeouts = [fault["id"] for fault in chosen if decided.get(fault["id"], "timeout") == "timeout"]
    checks.append((not timeouts, f"{len(timeouts)} faults with a simulator failure or time-out after one re-run"))

    elapsed = time.monotonic() - started
    results = Counter(decided.get(fault["id"], "timeout") for fault in chosen)
    lines = [f"MBIST fault simulation of {args.netlist} (SHA-256 {digest(args.netlist)[:16]})",
             f"Fault list {args.faults}: {len(all_faults)} faults, {len(selected)} of class {', '.join(CLASSES)} chosen"
             + (f" (causes {', '.join(args.cause)})" if args.cause else "") + (f" (ids {args.ids})" if args.ids else ""),
             ""]
    if polls is not None:
        lines.append(f"Program: start, {polls} status polls {POLL_GAP} axi cycles apart as in the fault-free run, "
                     f"{args.margin} axi cycles of margin, then MBIST_STATUS and MBIST_FAIL")
    lines += [f"Run time {elapsed:.0f} s with {args.jobs} jobs (cones traced in {traced:.0f} s)",
              "Simulations: " + ", ".join(f"{kind} {count} ({work.run_seconds[kind]:.0f} s)"
                                          for kind, count in sorted(work.runs.items())),
              "", "Results", ""]
    lines += [f"  {result:11} {results[result]:6}" for result in RESULTS]
    lines.append(f"  {'total':11} {len(chosen):6}")
    rules = Counter((evidence.get(fault['id'], {}).get('rule', '-'), decided.get(fault['id'], 'timeout'))
                    for fault in chosen)
    lines += ["", "Decided by", ""] + [f"  {rule:48} {result:11} {count:6}" for (rule, result), count in sorted(rules.items())]
    reasons = Counter(alone[fault["id"]].split(" (")[0] for fault in chosen if fault["id"] in alone)
    lines += ["", f"  {len(unknown_in_groups)} faults unknown in a group run were grouped again at both power-up "
                  f"contents, {len(pairs)} unknown alone were run again at both power-up contents"]
    lines += [f"  run alone, {reason}: {count}" for reason, count in sorted(reasons.items())]
    for title, column in (("By cause", "cause"), ("By unit", "unit")):
        table = defaultdict(Counter)
        for fault in chosen:
            table[fault[column]][decided.get(fault["id"], "timeout")] += 1
        width = max([len(key) for key in table] + [len(column)])
        lines += ["", title, "", f"  {column:{width}} " + " ".join(f"{result:>10}" for result in RESULTS)]
        lines += [f"  {key:{width}} " + " ".join(f"{table[key][result]:10}" for result in RESULTS)
                  for key in sorted(table)]
    lines += ["", "Checks", ""] + [f"  {'ok  ' if ok else 'FAIL'} {text}" for ok, text in checks]
    failed = [text for ok, text in checks if not ok]
    summary = (f"{results['detected']} of {len(chosen)} faults detected, {results['undetected']} undetected, "
               f"{results['unknown']} unknown, {results['timeout']} time-outs ({elapsed:.0f} s)")
    if failed:
        lines.append(f"FAIL mbist_faultsim: {len(failed)} checks fail, first: {failed[0]}")
    else:
        lines.append(f"PASS mbist_faultsim: {summary}")
    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    work.pool.shutdown(wait=False, cancel_futures=True)
    return 1 if failed else 0


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL mbist_faultsim: {error}")
        sys.exit(1)
