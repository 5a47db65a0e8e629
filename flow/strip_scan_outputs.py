#!/usr/bin/env python3
"""Copy a netlist with scan_out turned from a port into an inner wire, for the equivalence check against the RTL."""
import re
import sys


def strip(text):
    text, ports = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
    text, wires = re.subn(r"\boutput\s*(\[\d+:0\])\s*scan_out;", r"wire \1 scan_out;", text, count=1)
    if ports != 1 or wires != 1:
        raise SystemExit("strip_scan_outputs: scan_out port not found")
    return text


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: strip_scan_outputs.py NETLIST OUT")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as out:
        out.write(strip(text))


if __name__ == "__main__":
    main()
