#!/usr/bin/env python3
"""March C- over the twelve banks with one injected fault, and the results the MBIST must report."""

import argparse
import sys

ROWS = 512
WIDTH = 64
GROUPS = 4
SLICES = 3
BANKS = GROUPS * SLICES
ALL_ONES = (1 << WIDTH) - 1
HALF_ONES = (1 << (WIDTH // 2)) - 1

# Element: (descending, operations); an operation is (read, polarity)
ELEMENTS = (
    (False, ((False, 0),)),
    (False, ((True, 0), (False, 1))),
    (False, ((True, 1), (False, 0))),
    (True, ((True, 0), (False, 1))),
    (True, ((True, 1), (False, 0))),
    (False, ((True, 0),)),
)
OPERATIONS = GROUPS * 2 * sum(len(operations) for _, operations in ELEMENTS) * ROWS

# Read data of a row whose word line never rises: the precharged bit lines
IDLE_READ = ALL_ONES

# Keyed start word of MBIST_CTRL, and the edges of a run counted from the start's handshake W
START = 0x4D420001
BANK_CODES = 16
READY_LOW_EDGE = 2
READY_BACK_EDGE = OPERATIONS + 8
RESPONSE_EDGE = 4

# Bank, row, bit and second cell of each case, one faulty case per bank
CASES = (
    {"name": "clean", "fault": "none", "bank": 0, "row": 0, "bit": 0, "row2": 0, "bit2": 0},
    {"name": "stuck0", "fault": "stuck0", "bank": 0, "row": 137, "bit": 5, "row2": 0, "bit2": 0},
    {"name": "stuck1", "fault": "stuck1", "bank": 4, "row": 300, "bit": 33, "row2": 0, "bit2": 0},
    {"name": "stuck1_edge", "fault": "stuck1", "bank": 11, "row": 511, "bit": 63, "row2": 0, "bit2": 0},
    {"name": "rise", "fault": "rise", "bank": 7, "row": 42, "bit": 17, "row2": 0, "bit2": 0},
    {"name": "fall", "fault": "fall", "bank": 2, "row": 489, "bit": 58, "row2": 0, "bit2": 0},
    {"name": "alias_forward", "fault": "alias", "bank": 9, "row": 77, "bit": 0, "row2": 333, "bit2": 0},
    {"name": "alias_backward", "fault": "alias", "bank": 1, "row": 401, "bit": 0, "row2": 12, "bit2": 0},
    {"name": "unreachable", "fault": "unreachable", "bank": 5, "row": 256, "bit": 0, "row2": 0, "bit2": 0},
    {"name": "coupling_forward", "fault": "coupling", "bank": 10, "row": 64, "bit": 9, "row2": 200, "bit2": 40},
    {"name": "coupling_backward", "fault": "coupling", "bank": 3, "row": 450, "bit": 50, "row2": 3, "bit2": 50},
    {"name": "bridge_and_row", "fault": "bridge_and", "bank": 6, "row": 161, "bit": 12, "row2": 162, "bit2": 12},
    {"name": "bridge_or_column", "fault": "bridge_or", "bank": 8, "row": 98, "bit": 47, "row2": 102, "bit2": 47},
    {"name": "neighbourhood", "fault": "neighbourhood", "bank": 11, "row": 221, "bit": 20, "row2": 0, "bit2": 0},

    # Diagnostic inversion at a bank number that no bank has, and once at a real bank
    {"name": "diag_bank12", "fault": "none", "bank": 0, "row": 0, "bit": 0, "row2": 0, "bit2": 0, "diag": (12, 0)},
    {"name": "diag_bank13", "fault": "none", "bank": 0, "row": 0, "bit": 0, "row2": 0, "bit2": 0, "diag": (13, 300)},
    {"name": "diag_bank14", "fault": "none", "bank": 0, "row": 0, "bit": 0, "row2": 0, "bit2": 0, "diag": (14, 511)},
    {"name": "diag_bank15", "fault": "stuck1", "bank": 7, "row": 137, "bit": 40, "row2": 0, "bit2": 0,
     "diag": (15, 137)},
    {"name": "diag_bank7", "fault": "none", "bank": 0, "row": 0, "bit": 0, "row2": 0, "bit2": 0, "diag": (7, 300)},

    # A read of frame address 0 accepted at W - 1 (d = 1) or at W (d = 2)
    {"name": "delay1_clean", "fault": "none", "bank": 0, "row": 0, "bit": 0, "row2": 0, "bit2": 0, "delay": 1},
    {"name": "delay2_stuck1", "fault": "stuck1", "bank": 1, "row": 0, "bit": 0, "row2": 0, "bit2": 0, "delay": 2},
)

FAULTS = ("none", "stuck0", "stuck1", "rise", "fall", "alias", "unreachable", "coupling", "bridge_and", "bridge_or",
          "neighbourhood")


def background(polarity, checkerboard, row, scheme="physical"):
    """Data word written and expected at a row; the parity scheme keys the checkerboard to A[0] alone."""
    if not checkerboard:
        return ALL_ONES if polarity else 0
    low = polarity ^ (row & 1) ^ ((row >> 2) & 1 if scheme == "physical" else 0)
    return (HALF_ONES << 32) * (1 - low) | HALF_ONES * low


def cell_position(row, bit):
    """Column and row of a bit cell in the array, from the macro's address and data scrambling."""
    columns = 4
    x = row & 3
    y = (~(row >> 2)) & 0x7F
    if bit < WIDTH // 2:
        column = bit * columns + columns - 1 - x
    else:
        column = bit * columns + x
    return column, y


def neighbours(first, second):
    (column, row), (other_column, other_row) = cell_position(*first), cell_position(*second)
    return abs(column - other_column) + abs(row - other_row) == 1 and (first[1] < 32) == (second[1] < 32)


def surrounding(row, bit):
    """The four cells next to a cell that lies inside its bit's columns and away from the array's edge."""
    cells = [(row - 1, bit), (row + 1, bit), (row - 4, bit), (row + 4, bit)]
    if row & 3 not in (1, 2) or not 4 <= row < ROWS - 4:
        raise ValueError(f"row {row} has neighbours outside its bit's columns or the array")
    if not all(neighbours((row, bit), cell) for cell in cells):
        raise ValueError(f"row {row} bit {bit}: rows -1, +1, -4 and +4 are not its neighbours")
    return cells


class Bank:
    """One 512x64 bank; rows read before their first write are unknown."""

    def __init__(self, case=None):
        self.words = [0] * ROWS
        self.known = [False] * ROWS
        self.fault = case["fault"] if case else "none"
        self.case = case

    def bit(self, row, bit):
        return (self.words[row] >> bit) & 1

    def set_bit(self, row, bit, value):
        self.words[row] = self.words[row] & ~(1 << bit) | (value << bit)

    def write(self, row, data):
        case, fault = self.case, self.fault
        if fault == "unreachable" and row == case["row"]:
            return
        old = self.words[row]
        was_known = self.known[row]
        self.words[row] = data
        self.known[row] = True

        if fault == "alias" and row == case["row"]:
            self.words[case["row2"]] = data
            self.known[case["row2"]] = True
        elif fault in ("rise", "fall") and row == case["row"] and was_known:
            before = (old >> case["bit"]) & 1
            after = (data >> case["bit"]) & 1
            if (fault, before, after) in (("rise", 0, 1), ("fall", 1, 0)):
                self.set_bit(row, case["bit"], before)
        elif fault == "coupling" and row == case["row"] and was_known:
            if (old >> case["bit"]) & 1 == 0 and (data >> case["bit"]) & 1 == 1 and self.known[case["row2"]]:
                self.set_bit(case["row2"], case["bit2"], 1 - self.bit(case["row2"], case["bit2"]))
        elif fault.startswith("bridge") and row in (case["row"], case["row2"]):
            if self.known[case["row"]] and self.known[case["row2"]]:
                first = self.bit(case["row"], case["bit"])
                second = self.bit(case["row2"], case["bit2"])
                value = first & second if fault == "bridge_and" else first | second
                self.set_bit(case["row"], case["bit"], value)
                self.set_bit(case["row2"], case["bit2"], value)

        if fault in ("stuck0", "stuck1") and row == case["row"]:
            self.set_bit(row, case["bit"], int(fault == "stuck1"))

        # The cell takes its neighbours' value once all four hold the opposite of its own
        if fault == "neighbourhood":
            cells = surrounding(case["row"], case["bit"])
            if row in [case["row"]] + [other for other, _ in cells] and all(self.known[other] for other, _ in cells):
                value = self.bit(case["row"], case["bit"])
                if all(self.bit(*cell) != value for cell in cells):
                    self.set_bit(case["row"], case["bit"], 1 - value)

    def read(self, row):
        if self.fault == "unreachable" and row == self.case["row"]:
            return IDLE_READ
        if not self.known[row]:
            raise ValueError(f"model: row {row} read before it was written")
        return self.words[row]


def control_word(case):
    """MBIST_CTRL as written for the case: the keyed start, with the diagnostic fields if it has them."""
    if case.get("diag") is None:
        return START
    bank, row = case["diag"]
    return START | 1 << 1 | bank << 2 | row << 6


def edges(case):
    """Edges of the run after the start's handshake W: readies low, readies back, and the read's response."""
    delay = case.get("delay", 0)
    response = None if delay == 0 else delay - 2 + RESPONSE_EDGE
    return {"delay": delay, "ready_low": READY_LOW_EDGE, "ready_back": READY_BACK_EDGE + delay, "response": response}


def run(case, scheme="physical"):
    """Failures of one MBIST run: first failure (bank, row, element, background) and count."""
    banks = [Bank(case if case["fault"] != "none" and bank == case["bank"] else None) for bank in range(BANKS)]
    diag_bank, diag_row = case.get("diag") or (None, None)
    first = None
    count = 0
    for group in range(GROUPS):
        for checkerboard in (0, 1):
            for element, (descending, operations) in enumerate(ELEMENTS):
                rows = range(ROWS - 1, -1, -1) if descending else range(ROWS)
                for row in rows:
                    for read, polarity in operations:
                        data = background(polarity, checkerboard, row, scheme)
                        for bank in range(group * SLICES, group * SLICES + SLICES):
                            expected = data ^ ALL_ONES if (bank, row) == (diag_bank, diag_row) else data
                            if not read:
                                banks[bank].write(row, data)
                            elif banks[bank].read(row) != expected:
                                count += 1
                                if first is None:
                                    first = (bank, row, element, checkerboard)
    return {"status": "FAIL" if count else "PASS", "first": first, "count": min(count, 65535)}


def check_case(case):
    if case["fault"] not in FAULTS:
        raise ValueError(f"{case['name']}: unknown fault {case['fault']}")
    if not 0 <= case["bank"] < BANKS:
        raise ValueError(f"{case['name']}: bank {case['bank']}")
    for key, limit in (("row", ROWS), ("row2", ROWS), ("bit", WIDTH), ("bit2", WIDTH)):
        if not 0 <= case[key] < limit:
            raise ValueError(f"{case['name']}: {key} {case[key]} out of range")
    if case["fault"].startswith("bridge") and not neighbours((case["row"], case["bit"]), (case["row2"], case["bit2"])):
        raise ValueError(f"{case['name']}: bridged cells are not neighbours in the array")
    if case["fault"] in ("alias", "coupling") and case["row"] == case["row2"]:
        raise ValueError(f"{case['name']}: the two rows must differ")
    if case["fault"] == "neighbourhood":
        surrounding(case["row"], case["bit"])
    if case.get("diag") is not None:
        bank, row = case["diag"]
        if not 0 <= bank < BANK_CODES or not 0 <= row < ROWS:
            raise ValueError(f"{case['name']}: diagnostic bank {bank} row {row} out of range")
    if case.get("delay", 0) not in (0, 1, 2, 3):
        raise ValueError(f"{case['name']}: start delay {case['delay']} is not 0 to 3")


def check_checkerboard():
    """Every pair of neighbouring cells holds opposite values in the checkerboard."""
    cells = {}
    for row in range(ROWS):
        word = background(0, 1, row)
        for bit in range(WIDTH):
            cells[(bit < 32,) + cell_position(row, bit)] = (word >> bit) & 1
    for (half, column, row), value in cells.items():
        for other in ((half, column + 1, row), (half, column, row + 1)):
            if other in cells and cells[other] == value:
                raise ValueError(f"checkerboard: cells at column {column}, row {row} and their neighbour are equal")
    if len(cells) != ROWS * WIDTH:
        raise ValueError("checkerboard: two bits share a cell position")


def describe(case):
    fault = case["fault"]
    if fault in ("stuck0", "stuck1", "rise", "fall"):
        return f"row {case['row']} bit {case['bit']}"
    if fault == "alias":
        return f"writes to row {case['row']} also land in row {case['row2']}"
    if fault == "unreachable":
        return f"row {case['row']}"
    if fault == "coupling":
        return f"rise of row {case['row']} bit {case['bit']} inverts row {case['row2']} bit {case['bit2']}"
    if fault.startswith("bridge"):
        return f"row {case['row']} bit {case['bit']} with row {case['row2']} bit {case['bit2']}"
    if fault == "neighbourhood":
        return f"row {case['row']} bit {case['bit']} and rows {case['row'] - 4}, {case['row'] - 1}, {case['row'] + 1}, {case['row'] + 4}"
    return "none"


def table(scheme="physical"):
    """The expected results as an RST table."""
    header = ("case", "fault", "bank", "cells", "inversion", "d", "result", "first bank", "first row", "element",
              "background", "count")
    rows = []
    for case in CASES:
        result = run(case, scheme)
        first = result["first"]
        inversion = "bank {} row {}".format(*case["diag"]) if case.get("diag") is not None else ""
        rows.append((case["name"], case["fault"], str(case["bank"]) if case["fault"] != "none" else "",
                     describe(case) if case["fault"] != "none" else "", inversion, str(case.get("delay", 0)),
                     result["status"], str(first[0]) if first else "",
                     str(first[1]) if first else "", str(first[2]) if first else "",
                     ("checkerboard" if first[3] else "solid") if first else "", str(result["count"])))
    widths = [max(len(item) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="store_true", help="print the expected results as an RST table")
    parser.add_argument("--scheme", choices=("physical", "parity"), default="physical",
                        help="checkerboard from the physical cell positions, or from A[0] alone")
    args = parser.parse_args()
    check_checkerboard()
    for case in CASES:
        check_case(case)
    if args.table:
        print(table(args.scheme))
        return 0
    for case in CASES:
        result = run(case, args.scheme)
        print(case["name"], result)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"FAIL march: {error}")
        sys.exit(1)
