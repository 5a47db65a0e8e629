#!/usr/bin/env python3
"""flow/power_split.py on copies of a power run with one fault each: every case must fail."""
import argparse
import pathlib
import shutil
import subprocess
import sys

SPLIT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "power_split.py"
FILES = ["report.json", "power/instances.tsv", "power/clocks.log", "power/power.tcl", "power/unannotated.txt",
         "activity/activity.tcl"]


def garble_line(path):
    lines = path.read_text().splitlines(keepends=True)
    lines[len(lines) // 2] = lines[len(lines) // 2].replace("\t", " ", 1)
    path.write_text("".join(lines))


def shift_power(path):
    lines = path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines[1:], 1):
        fields = line.rstrip("\n").split("\t")
        if float(fields[5]) > 1e-4:
            fields[2] = repr(float(fields[2]) + 1e-4)
            fields[5] = repr(float(fields[5]) + 1e-4)
            lines[index] = "\t".join(fields) + "\n"
            break
    path.write_text("".join(lines))


def drop_clock_cell(path):
    lines = path.read_text().splitlines(keepends=True)
    index = next(i for i, line in enumerate(lines) if line.startswith("GROUP clock") and "clkbuf" in line)
    lines[index] = lines[index].replace("GROUP clock", "GROUP sequential")
    path.write_text("".join(lines))


CASES = [
    ("instances.tsv line that can't be parsed", "power/instances.tsv", garble_line, "can't parse"),
    ("one instance 0.1 mW off the run's figures", "power/instances.tsv", shift_power, "adds up to"),
    ("a tree buffer taken for a register", "power/clocks.log", drop_clock_cell, "not reached from a clock port"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    args = parser.parse_args()

    passed = failed = 0
    for number, (name, target, fault, says) in enumerate(CASES, 1):
        copy = args.work / f"case{number}"
        shutil.rmtree(copy, ignore_errors=True)
        for file in FILES:
            (copy / file).parent.mkdir(parents=True, exist_ok=True)
            if file == target:
                shutil.copy(args.run / file, copy / file)
            else:
                (copy / file).symlink_to((args.run / file).resolve())
        fault(copy / target)
        result = subprocess.run([sys.executable, str(SPLIT), str(copy), "--netlist", args.netlist, "--def",
                                 args.layout, "--out", str(copy / "split")], capture_output=True, text=True)
        message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
        if result.returncode != 0 and says in message:
            passed += 1
            print(f"PASS {name}: {message}")
        else:
            failed += 1
            print(f"FAIL {name}: exit {result.returncode}, {message or 'no message'}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
