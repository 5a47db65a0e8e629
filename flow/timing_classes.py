#!/usr/bin/env python3
"""Sort the endpoints that flow/timing_classes.tcl lists into the classes of the 150 MHz budget
table (specification, section Timing at 150 MHz), with the count, the worst slack and the worst
path of each class. A line that fits no class, or one that can't be read, fails the report."""

import argparse
import re
import sys

# (class, test on start point, end point, start clock, end clock); first match wins
CLASSES = [
    ("isolation enable", lambda s, e, sc, ec: "u_power.isolate_state" in s),
    ("group mux", lambda s, e, sc, ec: re.search(r"u_banks\.(group_loaded|gen_group\[\d\]\.gen_slice\[\d\]\.dout_register|read_select_copy)", s) and re.search(r"u_read\.(dop_rsp|group_mux|response)", e)),
    ("bank read", lambda s, e, sc, ec: "u_macro" in s and "dout_register" in e),
    ("bank inputs", lambda s, e, sc, ec: re.search(r"u_macro/A_(ADDR|DIN|MEN|WEN|REN|BM)", e)),
    ("MBIST compare", lambda s, e, sc, ec: "dout_register" in s and re.search(r"gen_slice\[\d\]\.fail", e)),
    ("clock-gate enables", lambda s, e, sc, ec: re.search(r"/GATE$", e) or re.search(r"u_(cg|gate|clock_gate)\w*/(GATE|E)$", e)),
    ("sample stream in", lambda s, e, sc, ec: s.startswith("rfft_")),
    ("sample stream out", lambda s, e, sc, ec: e.startswith("rfft_")),
    ("read port in", lambda s, e, sc, ec: s.startswith("dop_")),
    ("read port out", lambda s, e, sc, ec: e.startswith("dop_")),
    ("AXI in", lambda s, e, sc, ec: s.startswith("s_axi_")),
    ("AXI out", lambda s, e, sc, ec: e.startswith("s_axi_")),
    ("power handshake", lambda s, e, sc, ec: s.startswith("pwr_") or e.startswith("pwr_")),
    ("scan ports", lambda s, e, sc, ec: s.startswith("scan_") or e.startswith("scan_")),
    ("resets", lambda s, e, sc, ec: s in ("rst_n", "axi_rst_n")),
    ("axi_clk to axi_clk", lambda s, e, sc, ec: sc == "axi_clk" and ec == "axi_clk"),
    ("between the clocks", lambda s, e, sc, ec: sc != ec),
    ("datapath", lambda s, e, sc, ec: sc == "core_clk" and ec == "core_clk"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", help="endpoints from flow/timing_classes.tcl")
    parser.add_argument("--stage", default="", help="the stage named in the heading")
    parser.add_argument("--paths", type=int, default=3, help="worst endpoints shown per class")
    args = parser.parse_args()

    classes = {name: [] for name, _ in CLASSES}
    with open(args.tsv) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"timing classes: FAIL, line {number} of {args.tsv} has {len(fields)} fields: {line.strip()}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"timing classes: FAIL, line {number} of {args.tsv} has no slack: {line.strip()}")
            start, end, start_clock, end_clock = fields[1:]
            for name, test in CLASSES:
                if test(start, end, start_clock, end_clock):
                    classes[name].append((slack, start, end, start_clock, end_clock))
                    break
            else:
                sys.exit(f"timing classes: FAIL, line {number} fits no class: {line.strip()}")

    print(f"Setup endpoints by class{' at ' + args.stage if args.stage else ''} (func, slow corner)")
    print(f"{'class':22} {'endpoints':>9} {'failing':>7} {'worst':>8}  {'TNS':>8}")
    for name, _ in CLASSES:
        rows = sorted(classes[name])
        failing = [row for row in rows if row[0] < 0]
        worst = f"{rows[0][0]:+.3f}" if rows else "-"
        tns = sum(row[0] for row in failing)
        print(f"{name:22} {len(rows):9d} {len(failing):7d} {worst:>8}  {tns:8.2f}")
    for name, _ in CLASSES:
        rows = sorted(classes[name])
        if rows:
            print(f"\n{name}:")
            for row in rows[:args.paths]:
                print(f"  {row[0]:+.3f}  {row[1]} -> {row[2]}  ({row[3]} -> {row[4]})")


if __name__ == "__main__":
    main()
