#!/usr/bin/env python3
"""Four-state reset of a gyantse_rcw netlist from an unknown start."""

import argparse
import re
import sys
from pathlib import Path

from gate_netlist import simulate

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "netsim" / "reset_x")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"FAIL reset_x: no netlist {args.netlist}")
        return 1
    status, text = simulate(args.work, [args.netlist, ROOT / "tests" / "reset_x_tb.sv"], "reset_x_tb", args.seed)
    print("\n".join(line for line in text.splitlines() if re.match(r"(ERROR|RESET_X)", line)))
    if status != 0 or "RESET_X PASS" not in text:
        print(f"FAIL reset_x: simulation exit {status}, see {args.work / 'sim.log'}")
        return 1
    print("PASS reset_x: no control output unknown after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL reset_x: {error}")
        sys.exit(1)
