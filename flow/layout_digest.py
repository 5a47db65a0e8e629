#!/usr/bin/env python3
"""Digests of a routed layout: the DEF as written, and the GDS with its time stamps cleared."""

import argparse
import hashlib
import sys
from pathlib import Path

# BGNLIB and BGNSTR carry the modification and access times of the library and of each
# cell, so two streams of the same layout differ only there
DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def def_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--expect", help="file of recorded digests to compare with")
    arguments = parser.parse_args()

    found = {"def": def_digest(arguments.def_file), "gds": gds_digest(arguments.gds)}
    for kind, value in found.items():
        print(f"{kind} {value}")
    if not arguments.expect:
        return 0

    expected = {}
    for line in Path(arguments.expect).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in found:
            print(f"layout digest: FAIL, unparsed line in {arguments.expect}: {line}")
            return 1
        expected[words[0]] = words[1]
    status = 0
    for kind, value in found.items():
        if kind not in expected:
            print(f"layout digest: FAIL, no recorded {kind} digest in {arguments.expect}")
            status = 1
        elif expected[kind] != value:
            print(f"layout digest: FAIL, {kind} differs from the recorded layout ({expected[kind]})")
            status = 1
    if status == 0:
        print(f"layout digest: PASS, DEF and GDS equal to {arguments.expect}")
    return status


if __name__ == "__main__":
    sys.exit(main())
