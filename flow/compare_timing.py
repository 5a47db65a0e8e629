#!/usr/bin/env python3
"""Flow against sign-off slack, endpoint by endpoint, from the lists of flow/endpoints.tcl."""

import argparse
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: expected an endpoint and a slack")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder with flow_MODE_CORNER.tsv and signoff_MODE_CORNER.tsv")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit-ps", type=float, default=10.0)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    summary = []
    over = 0
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            flow = read_slacks(folder / f"flow_{mode}_{corner}.tsv")
            signoff = read_slacks(folder / f"signoff_{mode}_{corner}.tsv")
            worst = sorted(signoff.items(), key=lambda item: item[1])[:arguments.count]
            check = "setup" if corner == "slow" else "hold"
            print(f"\n{mode} {corner} ({check}), the {len(worst)} worst sign-off endpoints\n")
            print(f"{'sign-off':>9} {'flow':>9} {'diff ps':>8}  endpoint")
            differences = []
            for endpoint, slack in worst:
                if endpoint not in flow:
                    sys.exit(f"{mode} {corner}: {endpoint} is not among the flow's listed endpoints")
                difference = (flow[endpoint] - slack) * 1000.0
                differences.append(difference)
                print(f"{slack:9.4f} {flow[endpoint]:9.4f} {difference:+8.1f}  {endpoint}")
            largest = max(differences, key=abs)
            mean = sum(differences) / len(differences)
            summary.append((mode, corner, min(signoff.values()), min(flow.values()), mean, largest))
            if abs(largest) > arguments.limit_ps:
                over += 1

    print("\nmode   corner  sign-off worst  flow worst  mean diff ps  largest diff ps")
    for mode, corner, signoff_worst, flow_worst, mean, largest in summary:
        print(f"{mode:6} {corner:6} {signoff_worst:14.4f} {flow_worst:11.4f} {mean:+13.1f} {largest:+16.1f}")
    if over:
        print(f"compare_timing: {over} mode and corner pairs differ by more than {arguments.limit_ps} ps")
        return 1
    print(f"compare_timing: every pair within {arguments.limit_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
