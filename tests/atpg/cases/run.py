#!/usr/bin/env python3
"""Reader cases: the small STIL read as expected, and each damaged copy refused with its message."""

import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
import stil as stil_reader  # noqa: E402

# Damage: (name, text to replace, replacement, message the reader must give)
BAD = [
    ("group hash", '"pi" = \\r8 #;', '"pi" = #;', "a '#' stands for the character of one signal"),
    ("unknown block", "PatternBurst", "UserKeywords Foo; PatternBurst", "is not understood"),
    ("late strobe", "'10ns' L/H/X", "'15ns' L/H/X", "is not a strobe at 10 ns"),
    ("period", "Period '40ns'", "Period '50ns'", "the protocol has 40.0 ns"),
    ("short scan data", '"c0_si" = 101;', '"c0_si" = 10;', "no call data left for c0_si"),
    ("missing capture", 'Call "capture" { "pi" = 11101000; "po" = HXX; }', "", "not a sequence of scan and capture"),
    ("hex data", '"po" = LXX;', '"po" = \\h 3;', "is not supported"),
    ("wrong annotation", "Ann {* pattern 1 *}", "Ann {* pattern 4 *}", "annotation says pattern 4"),
    ("undeclared signal", '"c1_so" = \'"scan_out[1]"\'', '"c1_so" = \'"scan_out[2]"\'', "scan_out[2] is not declared"),
    ("length", "ScanLength 2;", "ScanLength 3;", "ScanLength 3, 2 cells listed"),
    ("left data", '"c1_so" = LLX; }', '"c1_so" = LLX; "c1_si" = 0; }', "given twice"),
]

# Damage that reads as STIL but breaks the test protocol
PROTOCOL = [
    ("capture in shift", '"pi" = 11101000;', '"pi" = 11101100;', "scan_en is 1, the protocol has 0"),
    ("reset in shift", '"pi" = 11001100;', '"pi" = 01001100;', "rst_n is 0, the protocol has 1"),
    ("strobe in shift", '"po" = \\r3 X;', '"po" = LXX;', "data_out is strobed, only scan_out may be"),
    ("no capture pulse", '"po" = ###; "clk" = P;', '"po" = ###; "clk" = 0;', "clk is 0, the protocol has 1"),
]


def read(text):
    with tempfile.NamedTemporaryFile("w", suffix=".stil", delete=False) as handle:
        handle.write(text)
    try:
        stil = stil_reader.Stil(handle.name)
        cycles = stil_reader.expand(stil)
        stil_reader.waveform_meaning(stil)
        return stil, cycles
    finally:
        Path(handle.name).unlink()


def main():
    text = (HERE / "tiny.stil").read_text()
    problems = []

    stil, cycles = read(text)
    meaning = stil_reader.waveform_meaning(stil)
    position = {name: index for index, name in enumerate(stil.order)}
    expected_calls = ["load_unload", "load_unload", "load_unload", "capture", "load_unload", "capture", "load_unload"]
    if cycles.calls != expected_calls:
        problems.append(f"calls {cycles.calls}")
    if cycles.patterns != 2 or len(cycles.vectors) != 17:
        problems.append(f"{cycles.patterns} patterns and {len(cycles.vectors)} cycles, expected 2 and 17")
    if cycles.owners != [-1] * 9 + [0] * 4 + [1] * 4:
        problems.append(f"owners {cycles.owners}")
    if [name for name, inverted in stil.chains[0].cells if inverted] != ["u_a.third"]:
        problems.append("the inverted cell of c0 is not u_a.third")
    if stil.order[4:6] != ["data_in[1]", "data_in[0]"]:
        problems.append(f"range expanded to {stil.order[4:6]}")

    # Cycle 11 is the second shift of the unload of pattern 0
    vector = cycles.vectors[11]
    checks = [("scan_out[1]", 0), ("scan_out[0]", 1), ("scan_in[0]", 1), ("scan_en", 1), ("clk", 1)]
    for name, wanted in checks:
        if meaning[name][vector[position[name]]] != wanted:
            problems.append(f"cycle 11: {name} is {meaning[name][vector[position[name]]]}, expected {wanted}")
    capture = cycles.vectors[9]
    if meaning["scan_en"][capture[position["scan_en"]]] != 0 or meaning["data_out"][capture[position["data_out"]]] != 1:
        problems.append("capture of pattern 0: scan_en or the data_out strobe is wrong")
    if stil_reader.check_protocol(stil, cycles, meaning):
        problems.append(f"protocol: {stil_reader.check_protocol(stil, cycles, meaning)}")

    for name, old, new, message in BAD:
        if old not in text:
            problems.append(f"{name}: the case text has no {old!r}")
            continue
        try:
            read(text.replace(old, new, 1))
            problems.append(f"{name}: read without error")
        except stil_reader.StilError as error:
            if message not in str(error):
                problems.append(f"{name}: refused with {error!r}, expected {message!r}")

    for name, old, new, message in PROTOCOL:
        if old not in text:
            problems.append(f"{name}: the case text has no {old!r}")
            continue
        stil, cycles = read(text.replace(old, new, 1))
        found = stil_reader.check_protocol(stil, cycles, stil_reader.waveform_meaning(stil))
        if not any(message in problem for problem in found):
            problems.append(f"{name}: protocol problems {found[:3]}, expected {message!r}")

    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        print(f"FAIL stil cases: {len(problems)} problems")
        return 1
    print(f"PASS stil cases: the small STIL reads as expected, {len(BAD)} damaged copies refused, "
          f"{len(PROTOCOL)} protocol breaks found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
