#!/usr/bin/env python3
"""Mutants of every RTL line that the ECO's patch adds, each run against the patched testbench."""

import argparse
import concurrent.futures
import filecmp
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Runs that kill most mutants go first, the rest follow in runs.txt order
FIRST_RUNS = ["test=data_lost", "test=park", "test=counter_write", "test=malformed", "test=axi", "test=resets"]

# The bench-steps rule of the Makefile, with its build split off so that unchanged objects can be reused
VERILATOR_OPTIONS = ["--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--top-module", "gyantse_rcw_tb", "+define+FUNCTIONAL"]
KIT_MODELS = ["sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v"]
MODEL_PREFIX = "Vgyantse_rcw_tb"
PERIOD = "+period_ns=8.333"
RUN_SECONDS = 120


class Failure(Exception):
    pass


@dataclass
class AddedLine:
    path: str
    number: int
    text: str


@dataclass
class Mutant:
    path: str
    line: int
    change: str
    edits: dict
    number: int = 0
    verdict: str = ""
    detail: str = ""
    reused: bool = False
    text: list = field(default_factory=list)


@dataclass
class Tree:
    rtl: list
    bench: list


# Patch reading

def added_lines(patch_text):
    lines = []
    path = None
    number = 0
    for raw in patch_text.splitlines():
        if raw.startswith("--- "):
            continue
        if raw.startswith("+++ "):
            path = raw[4:].split("\t")[0].strip()
            path = path[2:] if path.startswith("b/") else path
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", raw)
        if hunk:
            number = int(hunk.group(1))
            continue
        if path is None or raw.startswith("\\"):
            continue
        if raw.startswith("+"):
            lines.append(AddedLine(path, number, raw[1:]))
            number += 1
        elif raw.startswith(" ") or raw == "":
            number += 1
        elif not raw.startswith("-"):
            raise Failure(f"unparsed patch line: {raw!r}")
    return lines


def code_of(text):
    return text.split("//", 1)[0].rstrip()


# Mutation rules

def matching_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] in "([{":
            depth += 1
        elif text[position] in ")]}":
            depth -= 1
            if depth == 0:
                return position
    raise Failure(f"unbalanced brackets in {text!r}")


def top_level_terms(condition):
    """Terms joined by || or && outside any bracket, with the operators between them."""
    terms = []
    operators = []
    depth = 0
    start = 0
    position = 0
    while position < len(condition):
        character = condition[position]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif depth == 0 and condition[position:position + 2] in ("||", "&&"):
            terms.append(condition[start:position])
            operators.append(condition[position:position + 2])
            position += 2
            start = position
            continue
        position += 1
    terms.append(condition[start:])
    return terms, operators


def event_neighbours(package_text):
    """Event classes in index order, read from the package, and each one's neighbours."""
    order = []
    for match in re.finditer(r"parameter\s+int\s+(EVENT_\w+)\s*=\s*TRUNC_STEPS(?:\s*\+\s*(\d+))?\s*;", package_text):
        if match.group(1) != "EVENT_CLASSES":
            order.append((int(match.group(2) or 0), match.group(1)))
    names = [name for _, name in sorted(order)]
    neighbours = {}
    for index, name in enumerate(names):
        neighbours[name] = [names[i] for i in (index - 1, index + 1) if 0 <= i < len(names)]
    return neighbours


def condition_mutants(text, neighbours):
    found = re.search(r"\bif\s*\(", text)
    if not found:
        return []
    open_at = found.end() - 1
    close_at = matching_paren(text, open_at)
    condition = text[open_at + 1:close_at]
    head = text[:open_at + 1]
    tail = text[close_at:]
    results = []

    def add(change, new_condition):
        results.append((change, head + new_condition + tail))

    add("condition inverted", f"!({condition})")
    terms, operators = top_level_terms(condition)
    if len(terms) == 1 and re.fullmatch(r"\s*\w+\s*", condition):
        add(f"branch on '{condition.strip()}' removed (condition 1'b0)", "1'b0")

    # Operators and terms
    for index, operator in enumerate(operators):
        swapped = "&&" if operator == "||" else "||"
        new_operators = list(operators)
        new_operators[index] = swapped
        joined = terms[0] + "".join(o + t for o, t in zip(new_operators, terms[1:]))
        add(f"'{operator}' to '{swapped}'", joined)
    if len(terms) > 1:
        for index, term in enumerate(terms):
            rest_terms = terms[:index] + terms[index + 1:]
            rest_operators = operators[:index - 1] + operators[index:] if index > 0 else operators[1:]
            joined = rest_terms[0].strip() + "".join(f" {o} {t.strip()}" for o, t in zip(rest_operators, rest_terms[1:]))
            add(f"term '{term.strip()}' removed", joined)

    # Reduction operators inside a term
    offset = 0
    for term in terms:
        body = term.strip()
        reduction = re.fullmatch(r"\|(\w+)\[(.+?)\s*\+:\s*\d+\]", body)
        if reduction:
            start = condition.index(body, offset)
            end = start + len(body)
            add(f"reduction '|' to '&' in '{body}'", condition[:start] + "&" + body[1:] + condition[end:])
            add(f"'{body}' narrowed to its low bit",
                condition[:start] + f"{reduction.group(1)}[{reduction.group(2)}]" + condition[end:])
            offset = end

    # Each event class index moved to a neighbouring class
    for match in re.finditer(r"\bEVENT_\w+\b", condition):
        for neighbour in neighbours.get(match.group(0), []):
            add(f"index {match.group(0)} to {neighbour}",
                condition[:match.start()] + neighbour + condition[match.end():])
    return results


def assignment_mutants(text):
    found = re.fullmatch(r"(\s*)([\w\[\]]+)\s*(<=|=)\s*(.+?);\s*", code_of(text))
    if not found:
        return []
    indent, target, operator, value = found.groups()
    results = []

    def add(change, new_target, new_value):
        results.append((change, f"{indent}{new_target} {operator} {new_value};"))

    if value in ("1'b0", "1'b1"):
        flipped = "1'b1" if value == "1'b0" else "1'b0"
        add(f"constant {value} to {flipped}", target, flipped)
    else:
        add("value inverted", target, f"!({value})")
        add("value stuck at 1'b0", target, "1'b0")
        add("value stuck at 1'b1", target, "1'b1")
    index = re.fullmatch(r"(\w+)\[(\d+)\]", target)
    if index:
        for step in (-1, 1):
            bit = int(index.group(2)) + step
            if bit >= 0:
                add(f"bit {index.group(2)} to {bit}", f"{index.group(1)}[{bit}]", value)
    results.append(("line removed", None))
    return results


def priority_swaps(lines):
    """Two adjacent else-if branches of one chain exchanged, with their bodies."""
    results = []
    branch = re.compile(r"\s*end\s+else\s+if\s*\(.*\)\s*begin\s*$")
    closing = re.compile(r"\s*end\b")
    by_number = {line.number: line for line in lines}
    for line in lines:
        if not branch.match(code_of(line.text)):
            continue
        second = line.number + 1
        while second in by_number and not closing.match(code_of(by_number[second].text)):
            second += 1
        if second not in by_number or not branch.match(code_of(by_number[second].text)):
            continue
        end = second + 1
        while end in by_number and not closing.match(code_of(by_number[end].text)):
            end += 1
        if end not in by_number:
            continue
        first_block = [by_number[n].text for n in range(line.number, second)]
        second_block = [by_number[n].text for n in range(second, end)]
        swapped = second_block + first_block
        edits = {line.number + i: text for i, text in enumerate(swapped)}
        results.append((line.number, "set and clear branches swapped (priority)", edits))
    return results


def make_mutants(lines, neighbours, inert):
    mutants = []
    skipped = []
    for line in lines:
        code = code_of(line.text)
        if not code.strip():
            continue
        changes = []
        if re.search(r"@\s*\(\s*posedge\b", code):
            changes.append(("posedge to negedge", line.text.replace("posedge", "negedge", 1)))
        elif re.search(r"\bif\s*\(", code):
            changes.extend(condition_mutants(code, neighbours))
        elif re.fullmatch(r"\s*(logic|wire|reg|bit|int)\b[^=]*;", code):
            skipped.append((line, "declaration"))
        elif re.fullmatch(r"\s*(end|begin|end\s+else\s+begin)\s*", code):
            skipped.append((line, "block keyword"))
        else:
            changes.extend(assignment_mutants(code))
        if not changes and not any(s[0] is line for s in skipped):
            raise Failure(f"{line.path}:{line.number}: no rule for {line.text.strip()!r}")
        for change, new_text in changes:
            mutants.append(Mutant(line.path, line.number, change, {line.number: new_text}))

    for path in sorted({line.path for line in lines}):
        for number, change, edits in priority_swaps([line for line in lines if line.path == path]):
            mutants.append(Mutant(path, number, change, edits))

    if inert:
        comments = [line for line in lines if line.text.strip().startswith("//")]
        target = comments[0] if comments else next(line for line in lines if code_of(line.text).strip())
        text = target.text + " (inert)" if comments else target.text + "  // inert"
        mutants.append(Mutant(target.path, target.number, "inert: comment edited", {target.number: text}))

    for number, mutant in enumerate(mutants, 1):
        mutant.number = number
    return mutants, skipped


def apply_mutant(source_lines, mutant, expected):
    lines = list(source_lines)
    for number, new_text in mutant.edits.items():
        if number < 1 or number > len(lines):
            raise Failure(f"mutant {mutant.number}: line {number} is outside {mutant.path}")
        if lines[number - 1] != expected[number]:
            raise Failure(f"mutant {mutant.number}: line {number} of {mutant.path} is not the patch's line")
        lines[number - 1] = new_text
    result = [line for line in lines if line is not None]
    if result == list(source_lines):
        raise Failure(f"mutant {mutant.number} ({mutant.change}) does not change {mutant.path}")
    return result


# Builds and runs

def run_command(command, folder, log, seconds=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None


def make_tree(folder, design, rtl_names, replaced=None):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    for name in rtl_names:
        shutil.copy2(design / "rtl" / name, folder / "rtl" / name)
    if replaced:
        path, lines = replaced
        (folder / path).write_text("\n".join(lines) + "\n")
    (folder / "tb").symlink_to(design / "tb")
    (folder / "tests").symlink_to(design / "tests")


def verilate(folder, tree, kit, jobs):
    command = ["verilator", *VERILATOR_OPTIONS, "-j", str(jobs), *tree.rtl, *tree.bench,
               *[str(kit / model) for model in KIT_MODELS], "--Mdir", "obj", "-o", "bench"]
    if run_command(command, folder, folder / "verilate.log") != 0:
        raise Failure(f"verilation failed in {folder} (see verilate.log)")


def same_headers(folder, base):
    headers = {path.name for path in (folder / "obj").glob("*.h")}
    base_headers = {path.name for path in (base / "obj").glob("*.h")}
    return headers == base_headers and all(
        filecmp.cmp(folder / "obj" / name, base / "obj" / name, shallow=False) for name in headers)


def reuse_objects(folder, base):
    """Take the base's file, with its time, wherever the generated file is the same, and
    every object of the base, so that make compiles only what changed. Returns the
    generated files that differ from the base's."""
    objects = folder / "obj"
    base_objects = base / "obj"
    changed = []
    for generated in objects.iterdir():
        original = base_objects / generated.name
        if original.is_file() and filecmp.cmp(generated, original, shallow=False):
            shutil.copy2(original, generated)
        else:
            changed.append(generated)
    for product in base_objects.iterdir():
        if product.suffix in (".o", ".d", ".gch", ".a") and not (objects / product.name).exists():
            shutil.copy2(product, objects / product.name)

    # The base may have compiled after this mutant was translated, so every changed file
    # is made newer than the base's objects
    now = time.time()
    for generated in changed:
        os.utime(generated, (now, now))
    return changed


def inputs_stamp(folder, tree, kit):
    digest = hashlib.sha256(" ".join(VERILATOR_OPTIONS + KIT_MODELS + [str(kit)]).encode())
    for name in tree.rtl + tree.bench:
        digest.update(name.encode())
        digest.update((folder / name).read_bytes())
    return digest.hexdigest()


def build(folder, jobs, optimize=True):
    command = ["make", "-C", "obj", "-f", f"{MODEL_PREFIX}.mk", "-j", str(jobs)]
    if not optimize:
        command += ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
    if run_command(command, folder, folder / "build.log") != 0 or not (folder / "obj" / "bench").is_file():
        raise Failure(f"build failed in {folder} (see build.log)")


def bench_passes(output, returncode):
    # The simulator's own closing lines start with '- '
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    return (returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
            and not re.search(r"%Error|Assertion failed", output))


def run_bench(folder, run):
    log = folder / f"run_{re.sub(r'[^A-Za-z0-9]+', '_', run)}.log"
    command = [str(folder / "obj" / "bench"), *[f"+{part}" for part in run.split(",")], PERIOD]
    try:
        code = run_command(command, folder, log, RUN_SECONDS)
    except OSError as error:
        raise Failure(f"run {run} could not start in {folder}: {error}")
    if code is None:
        return False, "time-out"
    output = log.read_text(errors="replace")
    if not output.strip():
        raise Failure(f"run {run} in {folder} printed nothing (exit {code})")
    return bench_passes(output, code), ""


def ordered_runs(design):
    runs = []
    for line in (design / "tb" / "runs.txt").read_text().splitlines():
        if line.strip():
            runs.append(",".join(part.lstrip("+") for part in line.split()))
    first = [run for run in FIRST_RUNS if run in runs]
    return first + [run for run in runs if run not in first]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build and run a mutant of every RTL line that the ECO patch adds.")
    parser.add_argument("--patch", default=ROOT / "eco/patches/data_lost_rtl.patch", type=Path)
    parser.add_argument("--design", default=ROOT / "build/eco_design", type=Path,
                        help="patched copy of the design (make eco-design)")
    parser.add_argument("--work", default=ROOT / "build/eco_line_mutants", type=Path)
    parser.add_argument("-j", "--jobs", type=int, default=4, help="mutants built at once")
    parser.add_argument("--build-jobs", type=int, default=2, help="compiler jobs per mutant")
    parser.add_argument("--inert", action="store_true", help="add a mutant that changes only a comment")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    parser.add_argument("--keep", action="store_true", help="keep every mutant's folder")
    args = parser.parse_args(argv)
    started = time.monotonic()

    try:
        design = args.design.resolve()
        if not (design / "design.json").is_file():
            raise Failure(f"{design} has no design.json: run make eco-design first")
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set")
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        for model in KIT_MODELS:
            if not (kit / model).is_file():
                raise Failure(f"kit model {kit / model} is missing")
        if shutil.which("verilator") is None or shutil.which("make") is None:
            raise Failure("verilator or make is not on PATH")

        description = json.loads((design / "design.json").read_text())
        rtl_names = [Path(name).name for name in description["files"]]
        tree = Tree([f"rtl/{name}" for name in rtl_names],
                    [f"tb/{Path(name).name}" for name in description["bench"]["files"]])
        runs = ordered_runs(design)

        lines = added_lines(args.patch.read_text())
        if not lines:
            raise Failure(f"{args.patch} adds no line")
        for path in {line.path for line in lines}:
            if not path.startswith("rtl/") or Path(path).name not in rtl_names:
                raise Failure(f"{args.patch} touches {path}, which is not an RTL file of the design")
        sources = {path: (design / path).read_text().splitlines() for path in {line.path for line in lines}}
        expected = {}
        for line in lines:
            if sources[line.path][line.number - 1] != line.text:
                raise Failure(f"{line.path}:{line.number} of {design} is not the patch's line {line.text!r}")
            expected.setdefault(line.path, {})[line.number] = line.text
        for path in sources:
            for number, text in enumerate(sources[path], 1):
                expected.setdefault(path, {}).setdefault(number, text)

        neighbours = event_neighbours((design / "rtl" / "rcw_pkg.sv").read_text())
        mutants, skipped = make_mutants(lines, neighbours, args.inert)
        texts = {}
        kept = []
        for mutant in mutants:
            mutated = apply_mutant(sources[mutant.path], mutant, expected[mutant.path])
            key = (mutant.path, tuple(mutated))
            if key in texts:
                print(f"mutant {mutant.number} ({mutant.change}, line {mutant.line}) is the same as "
                      f"mutant {texts[key]}, not built")
                continue
            texts[key] = mutant.number
            mutant.text = mutated
            kept.append(mutant)
        for line, reason in skipped:
            print(f"line {line.number}: no mutant ({reason}): {line.text.strip()}")
        if args.list:
            for mutant in kept:
                print(f"{mutant.number:3d}  line {mutant.line:4d}  {mutant.change}")
            return 0

        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        base = work / "base"
        stamp = base / "inputs.sha"
        base_current = stamp.is_file() and (base / "obj" / "bench").is_file() and \
            stamp.read_text() == inputs_stamp(design, tree, kit)
        if not base_current:
            print(f"building the patched bench in {base}", flush=True)
            make_tree(base, design, rtl_names)
            verilate(base, tree, kit, args.build_jobs)
        lock = threading.Lock()

        def report(text):
            with lock:
                print(f"{time.monotonic() - started:5.0f} s  {text}", flush=True)

        # The patched copy as it is must pass every run
        def base_stage():
            if not base_current:
                build(base, args.build_jobs)
                stamp.write_text(inputs_stamp(base, tree, kit))
            for run in runs:
                passed, note = run_bench(base, run)
                if not passed:
                    raise Failure(f"run {run} fails with no mutant ({note or 'see ' + str(base)})")
            report(f"patched bench passes its {len(runs)} runs")

        def verilate_stage(mutant):
            folder = work / f"mutant_{mutant.number:03d}"
            make_tree(folder, design, rtl_names, (mutant.path, mutant.text))
            verilate(folder, tree, kit, args.build_jobs)
            mutant.reused = same_headers(folder, base)

        # A mutant whose generated headers equal the base's reuses the base's objects and
        # compiles only the files that changed. Any other is compiled in full at -O0,
        # because the testbench's own file takes minutes at the default -Os and the
        # optimization level changes no result.
        def build_and_run_stage(mutant):
            folder = work / f"mutant_{mutant.number:03d}"
            if mutant.reused:
                changed = [path for path in reuse_objects(folder, base) if path.suffix == ".cpp"]
                build(folder, args.build_jobs)
                for source in changed:
                    if source.with_suffix(".o").stat().st_mtime < source.stat().st_mtime:
                        raise Failure(f"mutant {mutant.number}: {source.name} was not compiled")
            else:
                build(folder, args.build_jobs, optimize=False)
            mutant.verdict = "SURVIVED"
            for run in runs:
                passed, note = run_bench(folder, run)
                if not passed:
                    mutant.verdict = "KILLED"
                    mutant.detail = f"by {run}" + (f" ({note})" if note else "")
                    break
            report(f"mutant {mutant.number} {mutant.verdict} {mutant.detail}"
                   + ("" if mutant.reused else " (full build at -O0)"))
            if not args.keep:
                shutil.rmtree(folder)

        # The base builds while the mutants are translated, and a mutant is built once
        # its translation and, where it reuses objects, the base are done
        errors = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            base_future = pool.submit(base_stage)
            stages = {pool.submit(verilate_stage, mutant): (mutant, "verilate") for mutant in kept}
            waiting = []
            base_done = False
            pending = set(stages) | {base_future}
            while pending:
                done, pending = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
                for future in done:
                    if future is base_future:
                        if future.exception():
                            for other in pending:
                                other.cancel()
                            raise future.exception()
                        base_done = True
                        for mutant in waiting:
                            next_future = pool.submit(build_and_run_stage, mutant)
                            stages[next_future] = (mutant, "run")
                            pending.add(next_future)
                        waiting = []
                        continue
                    mutant, stage = stages[future]
                    try:
                        future.result()
                    except Failure as error:
                        mutant.verdict = "ERROR"
                        mutant.detail = str(error)
                        errors.append(str(error))
                        report(f"mutant {mutant.number} ERROR {error}")
                        continue
                    if stage == "verilate" and (base_done or not mutant.reused):
                        next_future = pool.submit(build_and_run_stage, mutant)
                        stages[next_future] = (mutant, "run")
                        pending.add(next_future)
                    elif stage == "verilate":
                        waiting.append(mutant)
    except Failure as error:
        print(f"ECO LINE MUTANTS ERROR: {error}")
        return 1

    # Report
    print()
    print(f"{'no':>3}  {'line':>4}  {'change':<64} verdict")
    for mutant in kept:
        print(f"{mutant.number:3d}  {mutant.line:4d}  {mutant.change:<64} {mutant.verdict} {mutant.detail}")
    killed = sum(mutant.verdict == "KILLED" for mutant in kept)
    survived = [mutant.number for mutant in kept if mutant.verdict == "SURVIVED"]
    elapsed = time.monotonic() - started
    if errors or survived:
        print(f"ECO LINE MUTANTS FAIL: {killed} of {len(kept)} killed, survivors {survived or 'none'}, "
              f"{len(errors)} errors ({elapsed:.0f} s)")
        return 1
    print(f"ECO LINE MUTANTS PASS: {killed} of {len(kept)} killed ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
