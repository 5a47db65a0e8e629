"""Kit cell functions from the Liberty, as truth tables and as exact dual-rail (three-valued) formulas."""

import itertools
import os
import re
from pathlib import Path

LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
           / "sg13g2_stdcell_typ_1p20V_25C.lib")


class Function:
    """A Boolean function of named inputs, held as a truth table (bit i of the index is inputs[i])."""

    def __init__(self, inputs, table):
        self.inputs = list(inputs)
        self.table = list(table)
        self._primes = {}

    def __call__(self, values):
        index = sum(1 << position for position, value in enumerate(values) if value)
        return self.table[index]

    def primes(self, value=1):
        """Prime implicants of f == value, each a dict input position -> literal value."""
        if value in self._primes:
            return self._primes[value]
        count = len(self.inputs)
        implicants = []
        for cube in itertools.product((0, 1, None), repeat=count):
            free = [position for position, literal in enumerate(cube) if literal is None]
            covered = True
            for fill in itertools.product((0, 1), repeat=len(free)):
                point = list(cube)
                for position, bit in zip(free, fill):
                    point[position] = bit
                if self(point) != value:
                    covered = False
                    break
            if covered:
                implicants.append({position: literal for position, literal in enumerate(cube) if literal is not None})
        self._primes[value] = [cube for cube in implicants
                               if not any(other != cube and other.items() <= cube.items() for other in implicants)]
        return self._primes[value]

    def ternary(self, values):
        """Exact three-valued output: 0, 1 or None when the completions of the unknown inputs disagree."""
        unknown = [position for position, value in enumerate(values) if value is None]
        seen = set()
        for fill in itertools.product((0, 1), repeat=len(unknown)):
            point = list(values)
            for position, bit in zip(unknown, fill):
                point[position] = bit
            seen.add(self(point))
        return seen.pop() if len(seen) == 1 else None


def parse_expression(text, inputs):
    """Truth table of a Liberty function string over the given input order."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary(values):
        token = take()
        if token == "!":
            result = not primary(values)
        elif token == "(":
            result = disjunction(values)
            if take() != ")":
                raise ValueError(f"Liberty function {text!r}: unbalanced parentheses")
        elif token in ("0", "1"):
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            raise ValueError(f"Liberty function {text!r}: unknown name {token!r}")
        while peek() == "'":
            take()
            result = not result
        return result

    def conjunction(values):
        result = primary(values)
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = primary(values) and result
        return result

    def exclusive(values):
        result = conjunction(values)
        while peek() == "^":
            take()
            result = conjunction(values) != result
        return result

    def disjunction(values):
        result = exclusive(values)
        while peek() in ("+", "|"):
            take()
            result = exclusive(values) or result
        return result

    table = []
    for index in range(1 << len(inputs)):
        position = 0
        values = {name: bool(index >> bit & 1) for bit, name in enumerate(inputs)}
        table.append(int(disjunction(values)))
        if position != len(tokens):
            raise ValueError(f"Liberty function {text!r}: trailing {tokens[position]!r}")
    return Function(inputs, table)


def liberty_cells(names, path=LIBERTY):
    """Pin directions, output functions, flop and latch statements of the named cells."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in names:
            continue
        depth, position = 1, match.end()
        while depth:
            brace = text.find("{", position), text.find("}", position)
            if brace[0] != -1 and brace[0] < brace[1]:
                depth, position = depth + 1, brace[0] + 1
            else:
                depth, position = depth - 1, brace[1] + 1
        body = text[match.end():position]
        cell = {"inputs": [], "outputs": {}, "ff": None, "statetable": None}
        # The test_cell group repeats the pins of a scan flop
        pins = re.split(r"\btest_cell\s*\(", body)[0]
        heads = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", pins))
        for number, head in enumerate(heads):
            end = heads[number + 1].start() if number + 1 < len(heads) else len(pins)
            segment = pins[head.end():end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].append(head.group(1))
            elif direction.group(1) == "output":
                cell["outputs"][head.group(1)] = function.group(1) if function else None
        ff = re.search(r"\bff\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
        if ff:
            clear = re.search(r"clear\s*:\s*\"([^\"]*)\"", ff.group(1))
            state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(1))
            cell["ff"] = {"clear": clear.group(1) if clear else None, "next_state": state.group(1) if state else None}
        statetable = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{\s*table\s*:\s*\"(.*?)\"\s*;",
                               body, re.S)
        if statetable:
            rows = [row.replace("\\", "").split() for row in statetable.group(3).split(",")]
            cell["statetable"] = (statetable.group(1).split(), rows)
        cells[name] = cell
    missing = sorted(set(names) - set(cells))
    if missing:
        raise ValueError(f"Liberty {path}: no cell {', '.join(missing)}")
    return cells


def latch_function(cell):
    """Value a clock gate's latch holds while its clock is low, from the statetable."""
    if not cell["statetable"]:
        raise ValueError("clock gate without a statetable")
    columns, rows = cell["statetable"]
    inputs = [name for name in columns if name != "CLK"]
    table = [None] * (1 << len(inputs))
    for row in rows:
        values = dict(zip(columns, row))
        if values.get("CLK") != "L":
            continue
        result = row[-1]
        for index in range(len(table)):
            if all(values[name] in ("-", "LH"[index >> bit & 1]) for bit, name in enumerate(inputs)):
                table[index] = int(result == "H")
    if None in table:
        raise ValueError(f"clock gate statetable leaves a row open: {rows}")
    return Function(inputs, table)


def dual_rail(function, ones, zeros):
    """Verilog expressions of the known-1 and known-0 rails, exact at the cell (Blake canonical form)."""
    def rail(value):
        terms = []
        for cube in function.primes(value):
            literals = [ones[position] if literal else zeros[position] for position, literal in sorted(cube.items())]
            terms.append(" & ".join(literals) if literals else "1'b1")
        if not terms:
            return "1'b0"
        return " | ".join(f"({term})" if " & " in term and len(terms) > 1 else term for term in terms)

    return rail(1), rail(0)


def check_exact(function):
    """Every three-valued input of the cell against the completions; returns the first mismatch or None."""
    primes = {value: function.primes(value) for value in (0, 1)}
    for values in itertools.product((0, 1, None), repeat=len(function.inputs)):
        known = {}
        for value in (0, 1):
            known[value] = any(all(values[position] == literal for position, literal in cube.items())
                               for cube in primes[value])
        rails = 1 if known[1] else 0 if known[0] else None
        if known[0] and known[1]:
            return values, "both rails"
        if rails != function.ternary(values):
            return values, rails
    return None
