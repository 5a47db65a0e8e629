#!/usr/bin/env python3
"""Power windows of the locked testbench from the traces of tests/windows/window_probe.sv."""
import argparse
import pathlib
import sys

FLAGS = ["rst_n", "axi_rst_n", "scan_mode", "scan_en", "pwr_down_req", "pwr_down_ack",
         "port_enable", "cube_idle", "mbist_busy", "run_busy", "rfft_valid", "rfft_ready",
         "dop_req_valid", "dop_req_ready", "dop_rsp_valid", "axi_write_busy", "axi_read_busy",
         "bank_enable", "bank_work", "partial_busy"]

IDLE = {"rst_n": 1, "axi_rst_n": 1, "scan_mode": 0, "scan_en": 0, "pwr_down_req": 0,
        "pwr_down_ack": 0, "port_enable": 1, "cube_idle": 1, "mbist_busy": 0, "run_busy": 0,
        "rfft_valid": 0, "rfft_ready": 1, "dop_req_valid": 0, "dop_req_ready": 1,
        "dop_rsp_valid": 0, "bank_enable": 0, "bank_work": 0}

# A partial block held in staging keeps cube_idle low with no traffic at all
HELD_PARTIAL = {name: value for name, value in IDLE.items() if name != "cube_idle"}


def fail(text):
    sys.exit(f"find_windows: {text}")


def read_trace(path):
    edges = []
    accesses = []
    verdict = None
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("BENCH "):
            verdict = line
        if not line.startswith("PROBE "):
            continue
        fields = line.split()
        if fields[1] == "state" and len(fields) == 5 and len(fields[4]) == len(FLAGS):
            bits = {name: int(value) for name, value in zip(FLAGS, fields[4]) if value in "01"}
            if len(bits) != len(FLAGS):
                fail(f"{path}:{number}: unknown flag in {fields[4]}")
            edges.append((float(fields[2]), int(fields[3]), bits))
        elif fields[1] == "end" and len(fields) == 4:
            end = (float(fields[2]), int(fields[3]))
        elif fields[1] in ("write", "read") and len(fields) >= 5:
            accesses.append((float(fields[2]), int(fields[3]), fields[1], fields[4]))
        else:
            fail(f"{path}:{number}: can't parse: {line}")
    if verdict != "BENCH PASS":
        fail(f"{path}: the run did not pass ({verdict})")
    if not edges or end is None:
        fail(f"{path}: no trace or no end line")
    return edges, accesses, end


def expand(edges, end):
    """One (time, cycle, flags) for every core edge of the run."""
    period = (edges[-1][0] - edges[0][0]) / (edges[-1][1] - edges[0][1])
    cycles = []
    for index, (time, cycle, bits) in enumerate(edges):
        stop = edges[index + 1][1] if index + 1 < len(edges) else end[1]
        for k in range(cycle, stop):
            cycles.append((time + (k - cycle) * period, k, bits))
    return cycles, period


def idle_windows(cycles, rule):
    windows = []
    start = None
    for index, (time, cycle, bits) in enumerate(cycles):
        quiet = all(bits[name] == value for name, value in rule.items())
        if quiet and start is None:
            start = index
        if not quiet and start is not None:
            windows.append((start, index - 1))
            start = None
    if start is not None:
        windows.append((start, len(cycles) - 1))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traces", nargs="+", type=pathlib.Path)
    parser.add_argument("--top", type=int, default=5)
    parser.add_argument("--list", action="store_true", help="list the AXI accesses in each window")
    args = parser.parse_args()

    found = {"idle": [], "idle with a partial block held": []}
    for path in args.traces:
        run = path.stem
        edges, accesses, end = read_trace(path)
        cycles, period = expand(edges, end)
        for kind, rule in (("idle", IDLE), ("idle with a partial block held", HELD_PARTIAL)):
            for first, last in idle_windows(cycles, rule):
                from_ns = cycles[first][0] - period / 2
                to_ns = cycles[last][0] + period / 2
                inside = [a for a in accesses if from_ns <= a[0] <= to_ns]
                found[kind].append((last - first + 1, run, cycles[first][1], cycles[last][1], from_ns, to_ns,
                                    inside))

        if run.endswith("workload"):
            beats = [c for c in cycles if c[2]["rfft_valid"] and c[2]["rfft_ready"]]
            requests = [c for c in cycles if c[2]["dop_req_valid"] and c[2]["dop_req_ready"]]
            responses = [c for c in cycles if c[2]["dop_rsp_valid"]]
            print(f"{run}: {len(cycles)} traced edges, period {period:.3f} ns")
            print(f"  beats {len(beats)} accepted, edges {beats[0][1]} to {beats[-1][1]}"
                  f" ({beats[0][0]:.3f} to {beats[-1][0]:.3f} ns)")
            gaps = [(b[1] - a[1], a, b) for a, b in zip(requests, requests[1:])]
            gap, before, after = max(gaps, key=lambda g: g[0])
            readout = [r for r in requests if r[1] >= after[1]]
            tail = [r for r in responses if r[1] >= after[1]]
            print(f"  requests {len(requests)} accepted; widest gap {gap} edges after edge {before[1]}")
            print(f"  read-out: {len(readout)} requests, edges {readout[0][1]} to {readout[-1][1]},"
                  f" responses to edge {tail[-1][1]}"
                  f" ({readout[0][0]:.3f} to {tail[-1][0]:.3f} ns)")
            print(f"  run ends at {end[0]:.3f} ns, {end[1]} edges")

    for kind, windows in found.items():
        windows.sort(key=lambda w: -w[0])
        print(f"longest windows, {kind} (edges meeting every condition)")
        for length, run, first, last, from_ns, to_ns, inside in windows[:args.top]:
            writes = sum(1 for a in inside if a[2] == "write")
            print(f"  {run}: {length} edges, {first} to {last}, {from_ns:.3f} to {to_ns:.3f} ns,"
                  f" {len(inside)} AXI accesses ({writes} writes, {len(inside) - writes} reads)")
            if args.list:
                for time, cycle, access, address in inside:
                    print(f"    {time:.3f} ns edge {cycle}: {access} {address}")


if __name__ == "__main__":
    main()
