#!/usr/bin/env python3
"""Gate-level validation of the scan patterns and the fault classes of the test generator."""

import argparse
import csv
import hashlib
import operator
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "tests"))
import stil as stil_reader  # noqa: E402
from gate_netlist import KIT, Netlist  # noqa: E402

WRAPPER = ROOT / "tools" / "pattern_sim.sh"
BANK_MODELS = {
    "blackbox": [HERE / "bank_blackbox.v"],
    "kit": [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v"],
}
CLASSES = {"DT", "DM", "DI", "UU", "TI", "RE", "AU", "AB", "ND"}
COLUMNS = ["id", "site", "stuck", "class", "cause", "unit", "domain", "weight", "pattern"]


class Failure(Exception):
    pass


# Pattern table
class Table:
    def __init__(self, stil, cycles):
        self.stil = stil
        self.cycles = cycles
        meaning = stil_reader.waveform_meaning(stil)
        order = stil.order
        self.inputs = stil.inputs()
        self.outputs = stil.outputs()
        self.input_index = [order.index(name) for name in self.inputs]
        self.output_index = [order.index(name) for name in self.outputs]
        self.clock_index = [order.index(name) for name in stil_reader.CLOCKS]
        self.meaning = meaning
        self.rows = self._rows()

    def _translation(self, names, convert):
        """One character map for a class of signals, or None when their WFCs differ."""
        tables = {tuple(sorted(self.meaning[name].items(), key=str)) for name in names}
        if len(tables) != 1:
            return None
        return str.maketrans({character: convert(value) for character, value in self.meaning[names[0]].items()})

    def _rows(self):
        inputs = len(self.inputs)
        outputs = len(self.outputs)
        drive_map = self._translation(self.inputs, str)
        expect_map = self._translation(self.outputs, lambda value: "0" if value is None else str(value))
        compare_map = self._translation(self.outputs, lambda value: "0" if value is None else "1")
        if drive_map is None or expect_map is None:
            raise Failure("the inputs or the outputs do not share one set of waveform characters")
        take_inputs = operator.itemgetter(*reversed(self.input_index))
        take_outputs = operator.itemgetter(*reversed(self.output_index))
        clock_meaning = [self.meaning[name] for name in stil_reader.CLOCKS]
        width = 64 + 4 + inputs + 2 * outputs
        digits = (width + 3) // 4
        rows = []
        for cycle, (vector, owner) in enumerate(zip(self.cycles.vectors, self.cycles.owners)):
            drive = "".join(take_inputs(vector)).translate(drive_map)
            strobed = "".join(take_outputs(vector))
            expect = strobed.translate(expect_map)
            compare = strobed.translate(compare_map)
            pulses = 0
            for bit, (index, table) in enumerate(zip(self.clock_index, clock_meaning)):
                pulses |= table[vector[index]] << bit
            value = ((((cycle << 32 | owner & 0xFFFFFFFF) << 4 | pulses) << inputs | int(drive, 2)) << outputs
                     | int(expect, 2)) << outputs | int(compare, 2)
            rows.append(f"{value:0{digits}x}")
        return rows

    def value(self, row, name):
        index = self.stil.order.index(name)
        return self.meaning[name][self.cycles.vectors[row][index]]


def port_include(stil, netlist, path, rows):
    """Sizes, output names and the netlist instance for the testbench."""
    inputs = stil.inputs()
    outputs = stil.outputs()
    bit_of = {}
    for name in stil.order:
        match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
        if not match:
            raise Failure(f"signal {name} is not a port name")
        bit_of[name] = match.group(1), match.group(2)

    # Every port bit of the netlist must be a signal, and the other way round
    netlist_bits = {}
    for port, direction in netlist.ports.items():
        for bit in netlist.port_bits(port):
            netlist_bits[bit] = "In" if direction == "input" else "Out"
    stil_bits = {name: stil.signals[name] for name in stil.order}
    missing = sorted(set(netlist_bits) - set(stil_bits))
    extra = sorted(set(stil_bits) - set(netlist_bits))
    wrong = sorted(name for name in set(stil_bits) & set(netlist_bits) if stil_bits[name] != netlist_bits[name])
    if missing or extra or wrong:
        raise Failure(f"STIL signals differ from the netlist ports: missing {missing[:5]}, "
                      f"not ports {extra[:5]}, direction {wrong[:5]}")

    connections = []
    for port in netlist.ports:
        pieces = []
        for bit in netlist.port_bits(port):
            if bit in stil_reader.CLOCKS:
                pieces.append(bit)
            elif bit in inputs:
                pieces.append(f"drive[{inputs.index(bit)}]")
            else:
                pieces.append(f"seen[{outputs.index(bit)}]")
        connections.append(f".{port}({pieces[0] if len(pieces) == 1 else '{' + ', '.join(pieces) + '}'})")
    names = ", ".join(f'"{name}"' for name in outputs)
    path.write_text(
        "// Written by tests/atpg/validate.py from the STIL signals and the netlist ports\n"
        f"localparam int INPUTS = {len(inputs)};\n"
        f"localparam int OUTPUTS = {len(outputs)};\n"
        f"localparam int ROWS = {rows};\n"
        f"localparam string OUTPUT_NAMES [OUTPUTS] = '{{{names}}};\n"
        "logic clk = 1'b0;\n"
        "logic axi_clk = 1'b0;\n"
        "logic [INPUTS-1:0] drive;\n"
        "wire [OUTPUTS-1:0] seen;\n"
        f"{netlist.module} dut (\n  " + ",\n  ".join(connections) + "\n);\n"
    )


# Fault list and samples
def read_faults(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines:
        raise Failure(f"{path}: no header line")
    reader = csv.reader(lines, delimiter="\t")
    header = next(reader)
    if header != COLUMNS:
        raise Failure(f"{path}: header {header}, expected {COLUMNS}")
    faults = {}
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}: line {number} has {len(fields)} fields")
        fault = dict(zip(COLUMNS, fields))
        if not fault["id"].isdigit() or fault["stuck"] not in ("0", "1") or fault["class"] not in CLASSES:
            raise Failure(f"{path}: cannot read line {number}: {fields}")
        if fault["id"] in faults:
            raise Failure(f"{path}: id {fault['id']} appears twice")
        faults[fault["id"]] = fault
    return faults


def spread(candidates, key, count, generator):
    """A seeded sample that takes from each group in turn."""
    groups = defaultdict(list)
    for fault in candidates:
        groups[key(fault)].append(fault)
    for members in groups.values():
        generator.shuffle(members)
    chosen = []
    names = sorted(groups)
    while len(chosen) < count and any(groups.values()):
        for name in names:
            if groups[name] and len(chosen) < count:
                chosen.append(groups[name].pop())
    return chosen


def implied_kind(fault):
    pin = fault["site"].rsplit("/", 1)[-1]
    if pin == "SCE" and fault["stuck"] == "0":
        return "sce0"
    if pin == "SCD":
        return "scd"
    if fault["cause"] == "chain_clock" or pin in ("CLK", "GCLK"):
        return "clock"
    return "other"


def samples(faults, args, patterns):
    generator = random.Random(args.seed)
    by_class = defaultdict(list)
    for fault in faults.values():
        by_class[fault["class"]].append(fault)
    forced = []
    numbers = []
    for entry in args.include_id:
        numbers += Path(entry[1:]).read_text().split() if entry.startswith("@") else [entry]
    for number in numbers:
        if number not in faults:
            raise Failure(f"--include-id {number} is not in the fault list")
        forced.append(faults[number])

    # A DT fault comes from a random or a SAT pattern, so any other cause is always shown
    forced += [fault for fault in by_class["DT"] if fault["cause"] not in ("random", "sat") and fault not in forced]

    if args.include_only:
        args.detected = args.untestable = args.redundant = args.implied = 0
    detected = spread(by_class["DT"], lambda fault: fault["unit"], args.detected, generator)
    untestable = (spread(by_class["AU"], lambda fault: fault["cause"], args.untestable, generator)
                  + spread(by_class["RE"], lambda fault: fault["unit"], args.redundant, generator))
    implied = spread(by_class["DI"], implied_kind, args.implied, generator)
    for fault in forced:
        target = {"DT": detected, "DI": implied, "AU": untestable, "RE": untestable}.get(fault["class"])
        if target is None:
            raise Failure(f"--include-id {fault['id']} is of class {fault['class']}, which no sample takes")
        if fault not in target:
            target.append(fault)

    for fault in detected:
        if not fault["pattern"].isdigit() or int(fault["pattern"]) >= patterns:
            raise Failure(f"DT fault {fault['id']} names pattern {fault['pattern']!r}, the STIL has {patterns}")
    return detected, untestable, implied


# Simulation jobs
class Job:
    def __init__(self, name):
        self.name = name
        self.segments = {}
        self.runs = []
        self.cost = 0

    def add(self, fault, segment, strobe_from, stop, preamble=False):
        first, last = segment
        self.segments.setdefault(segment, None)
        if preamble:
            self.runs.append((-1, segment, strobe_from, False))
            self.cost += last - first
        self.runs.append((fault, segment, strobe_from, stop))
        self.cost += last - first

    def write(self, table, folder):
        folder.mkdir(parents=True, exist_ok=True)
        offsets = {}
        rows = []
        for segment in self.segments:
            offsets[segment] = len(rows)
            rows += table.rows[segment[0]:segment[1]]
        (folder / "table.hex").write_text("\n".join(rows) + "\n")
        plan = []
        for fault, segment, strobe_from, stop in self.runs:
            base = offsets[segment]
            plan.append(f"{fault} {base} {base + segment[1] - segment[0] - 1} {base + strobe_from - segment[0]} {int(stop)}")
        (folder / "plan.txt").write_text("\n".join(plan) + "\n")
        return len(rows)


def simulate(job, folder, netlist, table, stil, parsed_netlist, faulted, timeout, print_limit, bank_model):
    rows = job.write(table, folder)
    port_include(stil, parsed_netlist, folder / "pattern_ports.svh", rows)
    lines = [f"+incdir+{folder.resolve()}"]
    if faulted:
        lines.append("+define+FAULT_SELECT")
    lines += [str(path) for path in BANK_MODELS[bank_model]]
    lines += [str(Path(netlist).resolve()), str(HERE / "pattern_tb.sv")]
    (folder / "files.f").write_text("\n".join(lines) + "\n")
    log = folder / "sim.log"
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(
                [str(WRAPPER), str(folder / "files.f"), f"+table={folder / 'table.hex'}",
                 f"+plan={folder / 'plan.txt'}", f"+print={print_limit}"],
                stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=dict(os.environ, THREADS="1"),
            ).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, log.read_text(errors="replace"), time.monotonic() - start


RUN_LINE = re.compile(r"^RUN fault (-?\d+) rows (\d+)-(\d+) strobes (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)$", re.M)
MISMATCH_LINE = re.compile(r"^MISMATCH .*$", re.M)


def results(job, status, text, seconds):
    """Per planned run its counts; a crash, time-out or missing run raises."""
    if status != 0:
        raise Failure(f"simulation {job.name} ended with {status} after {seconds:.0f} s")
    done = re.search(r"^PATTERN_TB DONE runs (\d+)$", text, re.M)
    found = RUN_LINE.findall(text)
    if not done or int(done.group(1)) != len(job.runs) or len(found) != len(job.runs):
        raise Failure(f"simulation {job.name}: {len(found)} of {len(job.runs)} runs reported")
    outcome = []
    for (fault, _, _, _), line in zip(job.runs, found):
        if int(line[0]) != fault:
            raise Failure(f"simulation {job.name}: run of fault {line[0]} where {fault} was planned")
        outcome.append({"fault": fault, "strobes": int(line[3]), "mismatches": int(line[4]),
                        "unknown": int(line[5]), "first": int(line[6])})
    return outcome


def balance(units, jobs):
    """Longest units first, each to the least loaded job."""
    for unit in sorted(units, key=lambda unit: unit[1][0] - unit[1][1]):
        min(jobs, key=lambda job: job.cost).add(*unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stil", type=Path, required=True)
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detected", type=int, default=500)
    parser.add_argument("--untestable", type=int, default=24, help="AU faults, spread over causes")
    parser.add_argument("--redundant", type=int, default=8)
    parser.add_argument("--implied", type=int, default=100)
    parser.add_argument("--include-id", action="append", default=[], help="fault id (or @FILE of ids) that its class's sample must take")
    parser.add_argument("--include-only", action="store_true",
                        help="no seeded samples, only the good machine and the --include-id faults")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per simulation")
    parser.add_argument("--bank-model", choices=sorted(BANK_MODELS), default="blackbox",
                        help="bank macro model: unknown outputs as the protocol has them, or the kit's SRAM model")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    report = []
    failures = []
    timings = []
    started = time.monotonic()

    def step(name, since):
        timings.append((name, time.monotonic() - since))
        return time.monotonic()

    def finish(verdict):
        total = time.monotonic() - started
        report.append("")
        report.append("Run times")
        report.extend(f"  {name:<28} {seconds:8.1f} s" for name, seconds in timings)
        report.append(f"  {'total':<28} {total:8.1f} s")
        if failures:
            report.append("")
            report.append("Failures")
            report.extend(f"  {line}" for line in failures)
        report.append(verdict)
        (args.work / "validate.txt").write_text("\n".join(report) + "\n")
        print("\n".join(report))
        return 0 if verdict.startswith("PASS") else 1

    try:
        for path in (args.netlist, args.stil, args.faults):
            if not path.is_file():
                raise Failure(f"missing file {path}")
        mark = time.monotonic()

        # STIL, its cycles and the protocol
        try:
            stil = stil_reader.Stil(args.stil)
            cycles = stil_reader.expand(stil)
            table = Table(stil, cycles)
        except stil_reader.StilError as error:
            raise Failure(f"STIL {args.stil}: {error}")
        problems = stil_reader.check_protocol(stil, cycles, table.meaning)
        if problems:
            raise Failure("STIL breaks the test protocol: " + "; ".join(problems))
        mark = step("read STIL", mark)
        parsed = Netlist(args.netlist)
        port_include(stil, parsed, args.work / "pattern_ports.svh", 1)
        faults = read_faults(args.faults)
        detected, untestable, implied = samples(faults, args, cycles.patterns)
        unnamed = [fault for fault in faults.values() if fault["class"] == "DT"
                   and not (fault["pattern"].isdigit() and int(fault["pattern"]) < cycles.patterns)]
        named = [fault for fault in faults.values() if fault["class"] != "DT" and fault["pattern"] != "-"]
        if unnamed:
            failures.append(f"{len(unnamed)} DT faults name no pattern of the STIL (first {unnamed[0]['id']})")
        if named:
            failures.append(f"{len(named)} faults of other classes name a pattern (first {named[0]['id']})")

        # Both files must be made from this netlist where they say so
        digest = hashlib.sha256(args.netlist.read_bytes()).hexdigest()
        stated = {"STIL": " ".join(stil.header), "fault list": Path(args.faults).read_text()[:4096]}
        for name, text in stated.items():
            found = re.search(r"SHA-256 ([0-9a-f]{64})", text)
            if found and found.group(1) != digest:
                failures.append(f"the {name} was made from a netlist with SHA-256 {found.group(1)}, not {args.netlist}")
        mark = step("read netlist and faults", mark)

        report.append(f"Gate-level validation of {args.stil} on {args.netlist}")
        report.append(f"  {len(stil.chains)} chains, longest {max(chain.length for chain in stil.chains)}, "
                      f"{cycles.patterns} patterns, {len(cycles.vectors)} cycles")
        class_counts = defaultdict(int)
        for fault in faults.values():
            class_counts[fault["class"]] += 1
        report.append(f"  {len(faults)} faults: " + ", ".join(f"{name} {class_counts[name]}" for name in sorted(class_counts)))
        report.append(f"  netlist SHA-256 {digest}, bank model {args.bank_model}")
        report.append(f"  samples: {len(detected)} DT, {len(untestable)} AU and RE, {len(implied)} DI (seed {args.seed})")

        # Faulty copy of the netlist
        sampled = detected + untestable + implied
        ids = args.work / "sample_ids.txt"
        ids.write_text("\n".join(fault["id"] for fault in sampled) + "\n")
        faulted = args.work / "faulted.v"
        faulted.unlink(missing_ok=True)
        if sampled:
            inject = subprocess.run([sys.executable, str(HERE / "inject.py"), str(args.netlist), str(args.faults),
                                     "--ids", str(ids), "--out", str(faulted)], capture_output=True, text=True)
            if inject.returncode != 0 or not faulted.is_file():
                raise Failure(f"fault injection failed: {(inject.stdout + inject.stderr).strip()[-300:]}")
        mark = step("fault injection", mark)

        # Good machine: the whole set in chunks split at pattern boundaries
        patterns = cycles.patterns
        chunks = max(1, min(args.jobs, patterns))
        bounds = [round(patterns * index / chunks) for index in range(chunks + 1)]
        pieces = []
        for index in range(chunks):
            first, last = bounds[index], bounds[index + 1] - 1
            if index == 0:
                pieces.append((first, last, (0, stil_reader.pattern_rows(cycles, first, last)[1]), 0))
            else:
                pieces.append((first, last, stil_reader.pattern_rows(cycles, first, last),
                               cycles.call_rows[3 + 2 * first][0]))
        good_jobs = []
        for index, (first, last, segment, strobe_from) in enumerate(pieces):
            job = Job(f"good_{index}")
            job.add(-1, segment, strobe_from, False)
            good_jobs.append((job, first, last))

        # Faulty machines, each fault alone
        units = []
        for fault in detected:
            pattern = int(fault["pattern"])
            units.append((int(fault["id"]), stil_reader.pattern_rows(cycles, pattern, pattern),
                          cycles.call_rows[3 + 2 * pattern][0], True))
        # A chain test run starts where the run before it left the flops. A fault-free chain test
        # ahead of each one gives every DI fault the same known start, which a clock fault's flop
        # then holds. From an unknown start that flop would stay unknown and show nothing.
        for fault in implied:
            units.append((int(fault["id"]), cycles.chain_test_rows, 0, True, True))
        whole = []
        for fault in untestable:
            for _, _, segment, strobe_from in pieces:
                whole.append((int(fault["id"]), segment, strobe_from, False))
        fault_jobs = [Job(f"faults_{index}") for index in range(args.jobs)]
        balance(whole + units, fault_jobs)

        def good(entry):
            job, first, last = entry
            folder = args.work / job.name
            status, text, seconds = simulate(job, folder, args.netlist, table, stil, parsed, False, args.timeout, 2000, args.bank_model)
            return job, first, last, status, text, seconds

        def faulty(job):
            folder = args.work / job.name
            status, text, seconds = simulate(job, folder, faulted, table, stil, parsed, True, args.timeout, 20, args.bank_model)
            return job, status, text, seconds

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            good_results = list(pool.map(good, good_jobs))
        mark = step("good machine", mark)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            fault_results = list(pool.map(faulty, [job for job in fault_jobs if job.runs]))
        mark = step("faulty machines", mark)

        # Good machine verdict
        report.append("")
        report.append("Good machine")
        report.append(f"  {'chunk':<8} {'patterns':>12} {'cycles':>8} {'strobes':>10} {'mismatch':>9} {'unknown':>8} {'seconds':>8}")
        good_mismatches = []
        for job, first, last, status, text, seconds in good_results:
            outcome = results(job, status, text, seconds)[0]
            cycles_run = job.cost
            report.append(f"  {job.name:<8} {f'{first}-{last}':>12} {cycles_run:>8} {outcome['strobes']:>10} "
                          f"{outcome['mismatches']:>9} {outcome['unknown']:>8} {seconds:>8.1f}")
            if outcome["mismatches"] or outcome["unknown"]:
                lines = MISMATCH_LINE.findall(text)
                good_mismatches += lines
                failures.append(f"good machine {job.name}: {outcome['mismatches']} strobes differ and "
                                f"{outcome['unknown']} are unknown, first at cycle {outcome['first']}")
        if good_mismatches:
            (args.work / "good_mismatches.txt").write_text("\n".join(good_mismatches) + "\n")
            report.append(f"  {len(good_mismatches)} mismatch lines in good_mismatches.txt, the first:")
            report += [f"    {line}" for line in good_mismatches[:30]]

        # Faulty machine verdicts
        outcome_of = defaultdict(list)
        seconds_of = {}
        first_line = {}
        for job, status, text, seconds in fault_results:
            seconds_of[job.name] = (seconds, job.cost, len(job.runs))
            for found in re.finditer(r"^MISMATCH fault (\d+) (.* seen [01])$", text, re.M):
                first_line.setdefault(found.group(1), found.group(2))
            for outcome in results(job, status, text, seconds):
                outcome_of[str(outcome["fault"])].append(outcome)

        def total(number, key):
            return sum(outcome[key] for outcome in outcome_of[number])

        report.append("")
        report.append("Faulty machines")
        report.append(f"  {'simulation':<10} {'runs':>6} {'cycles':>9} {'seconds':>8}")
        for name, (seconds, cost, runs) in sorted(seconds_of.items()):
            report.append(f"  {name:<10} {runs:>6} {cost:>9} {seconds:>8.1f}")

        missed = []
        only_unknown = []
        for fault in detected:
            number = fault["id"]
            if total(number, "mismatches") == 0:
                (only_unknown if total(number, "unknown") else missed).append(fault)
        for fault in missed + only_unknown:
            how = "changes strobes only to unknown" if fault in only_unknown else "changes no strobe"
            failures.append(f"DT fault {fault['id']} {fault['site']} stuck-at {fault['stuck']} ({fault['unit']}), "
                            f"called detected by pattern {fault['pattern']}, {how}")

        changed = []
        possible = []
        for fault in untestable:
            number = fault["id"]
            if total(number, "mismatches"):
                changed.append(fault)
                failures.append(f"{fault['class']} fault {number} {fault['site']} stuck-at {fault['stuck']} "
                                f"({fault['cause']}) changes {total(number, 'mismatches')} strobes, as at "
                                f"{first_line.get(number, 'a strobe not printed')}")
            elif total(number, "unknown"):
                possible.append(fault)

        implied_missed = []
        for fault in implied:
            number = fault["id"]
            if total(number, "mismatches") == 0:
                implied_missed.append(fault)
                how = "changes scan_out only to unknown" if total(number, "unknown") else "changes no scan_out strobe"
                failures.append(f"DI fault {number} {fault['site']} stuck-at {fault['stuck']} ({fault['cause']}) "
                                f"{how} in the chain test")

        report.append("")
        report.append(f"  {'sample':<34} {'faults':>7} {'as claimed':>11} {'not':>5}")
        report.append(f"  {'DT, its first pattern alone':<34} {len(detected):>7} "
                      f"{len(detected) - len(missed) - len(only_unknown):>11} {len(missed) + len(only_unknown):>5}")
        report.append(f"  {'AU and RE, the whole set':<34} {len(untestable):>7} {len(untestable) - len(changed):>11} {len(changed):>5}")
        report.append(f"  {'DI, the chain test alone':<34} {len(implied):>7} {len(implied) - len(implied_missed):>11} {len(implied_missed):>5}")
        kinds = defaultdict(int)
        for fault in implied:
            kinds[implied_kind(fault)] += 1
        report.append("  DI sample by kind: " + ", ".join(f"{name} {count}" for name, count in sorted(kinds.items())))
        causes = defaultdict(int)
        for fault in untestable:
            causes[f"{fault['class']} {fault['cause']}"] += 1
        report.append("  AU and RE sample by cause: " + ", ".join(f"{name} {count}" for name, count in sorted(causes.items())))
        units_seen = {fault["unit"] for fault in detected}
        report.append(f"  DT sample spans {len(units_seen)} units")
        if possible:
            report.append(f"  {len(possible)} AU or RE faults turn a strobe unknown and no strobe to the wrong value: "
                          + ", ".join(fault["id"] for fault in possible))

        (args.work / "samples.tsv").write_text(
            "id\tclass\tsite\tstuck\tpattern\tmismatches\tunknown\n" + "".join(
                f"{fault['id']}\t{fault['class']}\t{fault['site']}\t{fault['stuck']}\t{fault['pattern']}\t"
                f"{total(fault['id'], 'mismatches')}\t{total(fault['id'], 'unknown')}\n" for fault in sampled))
        step("report", mark)
    except (Failure, OSError, ValueError, KeyError) as error:
        failures.append(str(error))
        return finish(f"FAIL atpg_validate: {error}")

    if failures:
        return finish(f"FAIL atpg_validate: {len(failures)} failures, first: {failures[0]}")
    return finish(f"PASS atpg_validate: {cycles.patterns} patterns match on every strobe, "
                  f"{len(detected)} DT, {len(untestable)} AU and RE and {len(implied)} DI faults as claimed")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL atpg_validate: {error}")
        sys.exit(1)
