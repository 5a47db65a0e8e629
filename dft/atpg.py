#!/usr/bin/env python3
"""Stuck-at test generation for the full-scan gyantse_rcw netlist."""

import argparse
import hashlib
import json
import multiprocessing
import os
import sys
import time
from collections import Counter
from pathlib import Path

import numpy

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tests"))

from gate_netlist import Library, Netlist, read_supplies  # noqa: E402

import faultsim  # noqa: E402
import flush  # noqa: E402
import liberty  # noqa: E402
import satgen  # noqa: E402
from faults import Universe  # noqa: E402
from frame import Frame, FrameError  # noqa: E402
from stil import StilError, Writer  # noqa: E402

LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CLASSES = ("DT", "DM", "DI", "UU", "TI", "RE", "AU", "AB", "ND")
CYCLE_NS = 40
RESETS = ("rst_n", "axi_rst_n")


class Run:
    def __init__(self, args):
        self.args = args
        self.steps = []
        self.started = time.time()
        self.mark = self.started
        self.log_lines = []
        self.problems = []

    def log(self, text):
        line = f"[{time.time() - self.started:7.1f} s] {text}"
        print(line, flush=True)
        self.log_lines.append(line)

    def step(self, name):
        now = time.time()
        self.steps.append((name, now - self.mark))
        self.mark = now


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=2048, help="patterns per simulated batch")
    parser.add_argument("--random-batches", type=int, default=24)
    parser.add_argument("--random-yield", type=float, default=0.002,
                        help="random phase ends when a batch detects less than this share of the open faults")
    parser.add_argument("--conflicts", type=int, default=20000, help="SAT conflict limit for each call")
    parser.add_argument("--sat-minutes", type=float, default=40.0, help="time limit of the SAT phase")
    parser.add_argument("--round", type=int, default=256, help="SAT targets between fault simulations")
    args = parser.parse_args()
    run = Run(args)
    args.out.mkdir(parents=True, exist_ok=True)

    # Model
    for path in (args.netlist, args.def_path, LIBERTY):
        if not path.is_file():
            raise FileNotFoundError(f"{path} is missing")
    source = hashlib.sha256(args.netlist.read_bytes()).hexdigest()
    netlist = Netlist(args.netlist)
    library = Library()
    used = sorted({cell for cell, _ in netlist.instances.values()})
    macros = [cell for cell in used if not cell.startswith("sg13g2_")]
    unknown = [cell for cell in macros if cell not in library.directions or not cell.startswith("RM_IHPSG13_")]
    if unknown:
        raise liberty.CellError(f"no model for cells {', '.join(unknown)}")
    cells = liberty.read_cells(LIBERTY, [cell for cell in used if cell.startswith("sg13g2_")])
    frame = Frame(netlist, library, cells)
    if frame.errors:
        raise FrameError("; ".join(frame.errors[:5]))
    supplies = read_supplies(args.def_path, netlist, library)
    run.log(f"frame: {len(frame.kind)} nodes, {len(frame.pattern_inputs)} pattern inputs "
            f"({len(frame.pseudo_inputs)} scan cells on {len(frame.chains)} chains, L_max {frame.length}), "
            f"{len(frame.observed)} observed, {len(frame.bank_inputs)} bank inputs, depth {max(frame.level)}")
    run.step("model")

    universe = Universe(frame, supplies)
    groups = universe.groups
    run.log(f"faults: {len(universe.faults)} uncollapsed, {len(groups)} collapsed")
    run.step("fault list")

    # Scan-enable faults are DI only where the flush shows them with known values
    writer = Writer(frame, source)
    candidates = [number for number, group in enumerate(groups)
                  if group["class"] == "DI" and group["cause"] == "chain_scan_enable"]
    located = [(universe.faults[groups[number]["representative"]].location,
                universe.faults[groups[number]["representative"]].stuck) for number in candidates]
    seen, strobes = flush.seen_by_flush(args.jobs, frame, located)
    for index, chain in enumerate(frame.chains):
        expected = writer.flush(chain)[1]
        simulated = "".join(row[index] for row in strobes)
        if simulated != expected:
            raise FrameError(f"chain test of chain {index}: the frame unloads {simulated[:40]}..., "
                             f"the flush expects {expected[:40]}...")
    for position, number in enumerate(candidates):
        if position not in seen:
            groups[number]["class"] = None
            groups[number]["cause"] = None
    run.log(f"chain test: {len(seen)} of {len(candidates)} scan-enable faults seen by the flush, "
            f"the others go to the generator")
    run.step("chain test")

    targets = {}
    for number, group in enumerate(groups):
        if group["class"] is None:
            fault = universe.faults[group["representative"]]
            targets[number] = (fault.location, fault.stuck)
    faultsim.SIMULATOR = faultsim.Simulator(frame)
    faultsim.TARGETS = targets
    satgen.FRAME = frame
    satgen.TARGETS = targets
    satgen.CONFLICTS = args.conflicts
    satgen.prepare(frame)
    pool = multiprocessing.get_context("fork").Pool(args.jobs)
    try:
        generator = Generator(run, frame, universe, targets, pool, source)
        generator.random_phase()
        generator.write(partial=True)
        generator.sat_phase()
        generator.compact()
        generator.write(partial=False)
    finally:
        pool.terminate()
    return 0 if not run.problems else 1


class Generator:
    def __init__(self, run, frame, universe, targets, pool, source):
        self.run = run
        self.args = run.args
        self.frame = frame
        self.universe = universe
        self.groups = universe.groups
        self.targets = targets
        self.pool = pool
        self.source = source
        self.open = set(targets)
        self.rows = []
        self.origin = []
        self.token = 0
        self.rng = numpy.random.default_rng(self.args.seed)
        self.width = len(frame.pattern_inputs)
        self.reset_columns = [position for position, node in enumerate(frame.pattern_inputs)
                              if frame.name[node] in RESETS]
        self.sat_calls = Counter()

    def simulate(self, rows, groups):
        self.token += 1
        values = faultsim.pack(rows)
        return faultsim.simulate_batch(self.pool, self.args.jobs, self.token, values, len(rows), groups)

    def keep(self, rows, found, origin):
        """Keep the patterns of a batch that detect a fault first, and credit those faults."""
        useful = sorted(set(found.values()))
        position = {pattern: len(self.rows) + offset for offset, pattern in enumerate(useful)}
        for pattern in useful:
            self.rows.append(rows[pattern].copy())
            self.origin.append(origin)
        for group, pattern in found.items():
            self.groups[group]["class"] = "DT"
            self.groups[group]["cause"] = origin
            self.groups[group]["pattern"] = position[pattern]
            self.open.discard(group)

    # Random patterns

    def random_rows(self, count):
        rows = self.rng.integers(0, 2, size=(count, self.width), dtype=numpy.uint8)
        # Resets are held off in 15 of 16 patterns, so that most captures see the logic and not the clear.
        for column in self.reset_columns:
            rows[:, column] = (self.rng.random(count) < 15 / 16).astype(numpy.uint8)
        return rows

    def random_phase(self):
        run = self.run
        for batch in range(self.args.random_batches):
            before = len(self.open)
            rows = self.random_rows(self.args.width)
            found = self.simulate(rows, sorted(self.open))
            self.keep(rows, found, "random")
            run.log(f"random batch {batch}: {len(found)} detected, {len(self.open)} open, {len(self.rows)} patterns kept")
            if len(found) < self.args.random_yield * before:
                break
        run.step("random patterns")

    # SAT

    def sat_phase(self):
        run = self.run
        limit = time.time() + 60 * self.args.sat_minutes
        pending = sorted(self.open)
        mismatches = []
        done = 0
        while pending and time.time() < limit:
            chunk, pending = pending[:self.args.round], pending[self.args.round:]
            cubes = []
            # Results are taken in target order so that a rerun with the same seed merges the same cubes
            for group, verdict, cause, cube in sorted(self.pool.imap_unordered(satgen.generate, chunk, chunksize=2),
                                                      key=lambda result: result[0]):
                self.sat_calls[verdict] += 1
                if verdict == "DT":
                    cubes.append((group, cube))
                else:
                    self.groups[group]["class"] = verdict
                    self.groups[group]["cause"] = cause
                    self.open.discard(group)
            done += len(chunk)
            if cubes:
                rows = self.merge(cubes)
                found = self.simulate(rows, sorted(self.open))
                missed = [group for group, _ in cubes if group not in found]
                mismatches += missed
                self.keep(rows, found, "sat")
            pending = [group for group in pending if group in self.open]
            run.log(f"sat: {done} targeted, {len(cubes)} cubes in {len(rows) if cubes else 0} patterns, "
                    f"{len(self.open)} open, {len(pending)} pending, verdicts {dict(self.sat_calls)}")
        for group in sorted(self.open):
            if group in mismatches:
                self.groups[group]["class"] = "ND"
                self.groups[group]["cause"] = "simulation_mismatch"
            else:
                self.groups[group]["class"] = "ND"
                self.groups[group]["cause"] = "not_targeted"
        if mismatches:
            run.problems.append(f"{len(mismatches)} SAT tests not confirmed by fault simulation")
        run.step("sat patterns")

    def merge(self, cubes):
        """Greedy merge of compatible cubes into patterns, then random fill."""
        column = {node: position for position, node in enumerate(self.frame.pattern_inputs)}
        merged = []
        for _, cube in cubes:
            wanted = {column[node]: bit for node, bit in cube}
            for pattern in merged:
                if all(pattern.get(key, bit) == bit for key, bit in wanted.items()):
                    pattern.update(wanted)
                    break
            else:
                merged.append(dict(wanted))
        rows = self.random_rows(len(merged))
        for index, pattern in enumerate(merged):
            keys = numpy.fromiter(pattern.keys(), dtype=numpy.int64)
            rows[index, keys] = numpy.fromiter(pattern.values(), dtype=numpy.uint8)
        return rows

    # Compaction

    def compact(self):
        run = self.run
        detected = [group for group, data in enumerate(self.groups) if data["class"] == "DT"]
        total = len(self.rows)
        order = list(range(total - 1, -1, -1))
        needed = set()
        remaining = set(detected)
        width = self.args.width
        for start in range(0, total, width):
            selection = order[start:start + width]
            rows = numpy.array([self.rows[index] for index in selection])
            found = self.simulate(rows, sorted(remaining))
            for group, pattern in found.items():
                needed.add(selection[pattern])
                remaining.discard(group)
        if remaining:
            raise RuntimeError(f"{len(remaining)} detected faults lost in compaction")
        kept = sorted(needed)
        self.rows = [self.rows[index] for index in kept]
        self.origin = [self.origin[index] for index in kept]
        run.log(f"compaction: {total} patterns to {len(self.rows)}")

        # First detection in the final order
        remaining = set(detected)
        for start in range(0, len(self.rows), width):
            rows = numpy.array(self.rows[start:start + width])
            found = self.simulate(rows, sorted(remaining))
            for group, pattern in found.items():
                self.groups[group]["pattern"] = start + pattern
                self.groups[group]["cause"] = self.origin[start + pattern]
                remaining.discard(group)
        if remaining:
            raise RuntimeError(f"{len(remaining)} detected faults have no pattern after compaction")
        run.step("compaction")

    # Outputs

    def expected(self):
        """Capture inputs, strobes and captured states of every pattern from the good machine."""
        frame = self.frame
        simulator = faultsim.SIMULATOR
        writer = Writer(frame, self.source)
        column = writer.column
        captured = [(node, frame.observed[node][1]) for node in frame.observed if frame.observed[node][0] == "flop"]
        patterns = []
        for start in range(0, len(self.rows), self.args.width):
            rows = numpy.array(self.rows[start:start + self.args.width])
            count = len(rows)
            one, zero, _ = simulator.good(faultsim.pack(rows), count)

            def bits(node):
                return faultsim.unpack(one[node], count), faultsim.unpack(zero[node], count)

            outputs = [bits(node) for node in frame.output_nodes]
            states = [(member, bits(node)) for node, member in captured]
            for index in range(count):
                row = rows[index]
                inputs = []
                for bit in writer.inputs:
                    node = frame.port_nodes[bit]
                    if node in column:
                        inputs.append(str(int(row[column[node]])))
                    else:
                        inputs.append(str(frame.value[node]))
                strobes = "".join("H" if high[index] else "L" if low[index] else "X" for high, low in outputs)
                state = {member: 1 if high[index] else 0 if low[index] else None for member, (high, low) in states}
                patterns.append((row, "".join(inputs), strobes, state))
        return writer, patterns

    def write(self, partial):
        run = self.run
        out = self.args.out
        universe = self.universe
        groups = self.groups
        writer, patterns = self.expected()
        writer.write(out / "patterns.stil", patterns)

        counts = Counter()
        for group in groups:
            counts[group["class"] or "ND"] += 1
        lines = [
            "# Written by dft/atpg.py" + (" (random patterns only, SAT phase not yet run)" if partial else ""),
            f"# netlist SHA-256 {self.source}",
            f"# {len(universe.faults)} uncollapsed faults, {len(groups)} collapsed: "
            + ", ".join(f"{name} {counts[name]}" for name in CLASSES),
            "id\tsite\tstuck\tclass\tcause\tunit\tdomain\tweight\tpattern",
        ]
        for number, group in enumerate(groups):
            fault = universe.faults[group["representative"]]
            verdict = group["class"] or "ND"
            cause = group["cause"] or ("not_targeted" if verdict == "ND" else "-")
            pattern = group["pattern"] if verdict == "DT" else None
            if verdict == "DT" and pattern is None:
                raise RuntimeError(f"{fault.site} stuck-at {fault.stuck} is DT without a pattern")
            lines.append("\t".join([
                str(number), fault.site, str(fault.stuck), verdict, cause, universe.unit_of(fault),
                universe.domain_of(fault), str(group["weight"]), "-" if pattern is None else str(pattern),
            ]))
        (out / "faults.tsv").write_text("\n".join(lines) + "\n")
        run.log(f"wrote {out / 'faults.tsv'} and {out / 'patterns.stil'} ({len(patterns)} patterns"
                f"{', partial' if partial else ''})")
        if not partial:
            run.step("outputs")
            report(run, self, counts, len(patterns))


def report(run, generator, counts, pattern_count):
    universe = generator.universe
    groups = generator.groups
    frame = generator.frame
    total = len(groups)
    detected = counts["DT"] + counts["DM"] + counts["DI"]
    testable = total - counts["UU"] - counts["TI"] - counts["RE"]
    test_coverage = 100.0 * detected / testable if testable else 0.0
    fault_coverage = 100.0 * detected / total if total else 0.0
    length = frame.length
    chain_test = 2 * length
    cycles = chain_test + pattern_count * (length + 1) + length
    seconds = cycles * CYCLE_NS * 1e-9

    def table(title, key):
        table_counts = {}
        for group in groups:
            fault = universe.faults[group["representative"]]
            name = key(group, fault)
            table_counts.setdefault(name, Counter())[group["class"] or "ND"] += 1
        lines = [title, "-" * len(title), f"{'':34s}" + "".join(f"{name:>8s}" for name in CLASSES) + f"{'total':>8s}{'TC %':>8s}"]
        for name in sorted(table_counts):
            row = table_counts[name]
            row_total = sum(row.values())
            row_testable = row_total - row["UU"] - row["TI"] - row["RE"]
            row_detected = row["DT"] + row["DM"] + row["DI"]
            coverage = f"{100.0 * row_detected / row_testable:.2f}" if row_testable else "-"
            lines.append(f"{name:34s}" + "".join(f"{row[c]:8d}" for c in CLASSES) + f"{row_total:8d}{coverage:>8s}")
        return lines + [""]

    causes = Counter((group["class"] or "ND", group["cause"] or "-") for group in groups)
    lines = [
        f"Stuck-at test generation for {generator.args.netlist} (SHA-256 {generator.source})",
        f"Written by dft/atpg.py, seed {generator.args.seed}, {generator.args.jobs} jobs, "
        f"SAT conflict limit {generator.args.conflicts} per call",
        "",
        "Faults",
        "------",
        f"uncollapsed {len(universe.faults)}, collapsed {total}",
    ]
    lines += [f"{name:4s}{counts[name]:8d}" for name in CLASSES]
    lines += ["", f"test coverage  (DT+DM+DI)/(all-UU-TI-RE) = {detected}/{testable} = {test_coverage:.2f} %",
              f"fault coverage (DT+DM+DI)/all = {detected}/{total} = {fault_coverage:.2f} %", ""]
    lines += ["By class and cause", "------------------"]
    lines += [f"{verdict:4s}{cause:24s}{number:8d}" for (verdict, cause), number in sorted(causes.items())]
    lines += [""]
    lines += table("By unit", lambda group, fault: universe.unit_of(fault))
    lines += table("By domain", lambda group, fault: universe.domain_of(fault))
    lines += [
        "Patterns",
        "--------",
        f"patterns {pattern_count}, L_max {length}",
        f"test cycles = chain test {chain_test} + {pattern_count} x {length + 1} + {length} = {cycles}",
        f"test time at {CYCLE_NS} ns per cycle = {seconds * 1e3:.3f} ms",
        "",
        "Run time",
        "--------",
    ]
    lines += [f"{name:20s}{seconds_taken:9.1f} s" for name, seconds_taken in run.steps]
    total_time = time.time() - run.started
    lines += [f"{'total':20s}{total_time:9.1f} s", ""]
    verdict = "FAIL" if run.problems else "PASS"
    lines += [f"problem: {problem}" for problem in run.problems]
    lines.append(f"{verdict} atpg: {total} collapsed faults, test coverage {test_coverage:.2f} % before MBIST credit, "
                 f"{pattern_count} patterns, {seconds * 1e3:.3f} ms at 25 MHz, {total_time / 60:.1f} min")
    (generator.args.out / "report.txt").write_text("\n".join(lines) + "\n")
    summary = {
        "netlist": str(generator.args.netlist), "sha256": generator.source, "seed": generator.args.seed,
        "faults_uncollapsed": len(universe.faults), "faults_collapsed": total,
        "classes": {name: counts[name] for name in CLASSES},
        "causes": {f"{verdict_name} {cause}": number for (verdict_name, cause), number in sorted(causes.items())},
        "test_coverage": round(test_coverage, 4), "fault_coverage": round(fault_coverage, 4),
        "patterns": pattern_count, "l_max": length, "test_cycles": cycles, "test_time_ms": round(seconds * 1e3, 4),
        "conflict_limit": generator.args.conflicts,
        "run_time_s": {name: round(seconds_taken, 1) for name, seconds_taken in run.steps},
        "total_run_time_s": round(total_time, 1), "problems": run.problems, "result": verdict,
    }
    (generator.args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print(f"FAIL atpg: {error}")
        sys.exit(1)
