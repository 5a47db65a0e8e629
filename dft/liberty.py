"""Cell functions from the kit's Liberty, reduced to what the capture frame needs."""

import itertools
import re
from pathlib import Path


class CellError(ValueError):
    pass


# Boolean expressions

def parse_expression(text, cell):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'()*+&|^]|[01]", text.replace('"', ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = alternatives()
            if take() != ")":
                raise CellError(f"{cell}: unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise CellError(f"{cell}: cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def alternatives():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternatives()
    if position != len(tokens):
        raise CellError(f"{cell}: trailing text in function {text!r}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, inputs):
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        if evaluate(tree, values):
            table |= 1 << row
    return table


def prime_implicants(table, count):
    """Every prime implicant of a function given as a truth table, as (care mask, value) pairs."""
    rows = [row for row in range(1 << count) if (table >> row) & 1]
    implicants = []
    for literals in itertools.product((None, 0, 1), repeat=count):
        mask = sum(1 << index for index, value in enumerate(literals) if value is not None)
        value = sum(1 << index for index, bit in enumerate(literals) if bit == 1)
        if all((table >> row) & 1 for row in range(1 << count) if row & mask == value):
            implicants.append((mask, value))
    primes = [
        (mask, value) for mask, value in implicants
        if not any(other != mask and other & mask == other and value & other == other_value
                   for other, other_value in implicants)
    ]
    if not rows:
        return []
    return primes


class Function:
    """A single-output function with the dual-rail form of its exact ternary extension.

    rail 1 of the output = OR over the primes of f of the AND of the literals' rails, and rail 0
    the same over the primes of !f. A literal A reads A's rail 1, a literal !A its rail 0."""

    def __init__(self, name, inputs, table):
        self.name = name
        self.inputs = list(inputs)
        self.table = table
        count = len(self.inputs)
        full = (1 << (1 << count)) - 1
        self.ones = prime_implicants(table, count)
        self.zeros = prime_implicants(full & ~table, count)
        self.evaluate = self._compile()

    def value(self, bits):
        row = sum(bit << index for index, bit in enumerate(bits))
        return (self.table >> row) & 1

    def literals(self, prime):
        mask, value = prime
        return [(index, (value >> index) & 1) for index in range(len(self.inputs)) if (mask >> index) & 1]

    def _compile(self):
        def rail(primes):
            terms = []
            for prime in primes:
                factors = [f"i{index}_{'1' if bit else '0'}" for index, bit in self.literals(prime)]
                terms.append("(" + " & ".join(factors) + ")" if factors else "ALL")
            return " | ".join(terms) if terms else "0"

        arguments = ", ".join(f"i{index}_1, i{index}_0" for index in range(len(self.inputs)))
        source = f"def rails({arguments}, ALL):\n    return ({rail(self.ones)}, {rail(self.zeros)})\n"
        scope = {}
        exec(source, scope)
        return scope["rails"]

    def forced(self, index, bit):
        """Output value when input index is held at bit, if that alone decides it, else None."""
        values = set()
        for row in range(1 << len(self.inputs)):
            if (row >> index) & 1 == bit:
                values.add((self.table >> row) & 1)
        return values.pop() if len(values) == 1 else None


def function_of(name, expression, inputs=None):
    tree = parse_expression(expression, name)
    inputs = inputs or variables(tree)
    return Function(name, inputs, truth_table(tree, inputs))


AND2 = function_of("and", "A*B", ["A", "B"])
MUX2 = function_of("mux", "(!S*A0)+(S*A1)", ["A0", "A1", "S"])
OR2 = function_of("or", "A+B", ["A", "B"])
BUFFER = function_of("buffer", "A", ["A"])


class Cell:
    """kind: logic, tie, scan_flop, clock_gate, diode, filler"""

    def __init__(self, name, kind, output=None, function=None, tie=None):
        self.name = name
        self.kind = kind
        self.output = output
        self.function = function
        self.tie = tie

    @property
    def inputs(self):
        return self.function.inputs if self.function else []


def groups(text, keyword):
    """(name, body) of every group `keyword (name) { ... }` at the top of text."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1), text[match.end():index], match.start(), index))
                    break
    return found


def strip_groups(text, keyword):
    for _, _, start, end in sorted(groups(text, keyword), key=lambda item: -item[2]):
        text = text[:start] + text[end + 1:]
    return text


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def same_function(expression, reference, inputs):
    return truth_table(parse_expression(expression, "check"), inputs) == truth_table(
        parse_expression(reference, "check"), inputs)


def read_cells(path, names):
    """Model every cell in names from the Liberty file, or raise CellError for one it cannot model."""
    text = Path(path).read_text()
    wanted = set(names)
    blocks = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) not in wanted:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    blocks[match.group(1)] = text[match.end():index]
                    break
    missing = sorted(wanted - set(blocks))
    if missing:
        raise CellError(f"liberty: no cell {', '.join(missing)} in {path}")

    cells = {}
    for name, body in blocks.items():
        body = strip_groups(body, "test_cell")
        pins = {}
        for pin, pin_body, _, _ in groups(body, "pin"):
            pins[pin] = strip_groups(strip_groups(strip_groups(pin_body, "timing"), "internal_power"), "receiver_capacitance")
        directions = {pin: attribute(pin_body, "direction") for pin, pin_body in pins.items()}
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        flops = groups(body, "ff")
        gating = attribute(body, "clock_gating_integrated_cell")

        if not pins:
            cells[name] = Cell(name, "filler")
        elif not outputs and inputs and attribute(body, "is_filler") is None and all(
                attribute(pins[pin], "function") is None for pin in pins):
            if set(inputs) != {"A"}:
                raise CellError(f"liberty: {name} has inputs but no output and is not a diode")
            cells[name] = Cell(name, "diode")
        elif flops:
            _, flop, _, _ = flops[0]
            next_state, clear = attribute(flop, "next_state"), attribute(flop, "clear")
            if (len(outputs) != 1 or attribute(pins[outputs[0]], "function") != flops[0][0].split(",")[0].strip()
                    or set(inputs) != {"D", "SCD", "SCE", "RESET_B", "CLK"}
                    or not same_function(next_state, "(SCE*SCD)+(!SCE*D)", ["D", "SCD", "SCE"])
                    or clear is None or not same_function(clear, "!RESET_B", ["RESET_B"])
                    or attribute(pins["CLK"], "clock") != "true"):
                raise CellError(f"liberty: {name} is a flop other than the scan flop with reset")
            cells[name] = Cell(name, "scan_flop", outputs[0])
        elif gating:
            enable = [pin for pin in inputs if attribute(pins[pin], "clock_gate_enable_pin") == "true"]
            test = [pin for pin in inputs if attribute(pins[pin], "clock_gate_test_pin") == "true"]
            clock = [pin for pin in inputs if attribute(pins[pin], "clock_gate_clock_pin") == "true"]
            if gating != "latch_posedge_precontrol" or (enable, test, clock, outputs) != (["GATE"], ["SCE"], ["CLK"], ["GCLK"]):
                raise CellError(f"liberty: {name} is a clock gate of a kind not modelled ({gating})")
            cells[name] = Cell(name, "clock_gate", "GCLK")
        else:
            if len(outputs) != 1:
                raise CellError(f"liberty: {name} has {len(outputs)} outputs")
            expression = attribute(pins[outputs[0]], "function")
            if expression is None:
                raise CellError(f"liberty: {name} output {outputs[0]} has no function")
            tree = parse_expression(expression, name)
            used = variables(tree)
            if not set(used) <= set(inputs):
                raise CellError(f"liberty: {name} function reads {used}, not its inputs {inputs}")
            if not inputs and tree[0] == "const":
                cells[name] = Cell(name, "tie", outputs[0], tie=tree[1])
                continue
            if set(used) != set(inputs):
                raise CellError(f"liberty: {name} has inputs that its function does not read")
            function = Function(name, inputs, truth_table(tree, inputs))
            cells[name] = Cell(name, "logic", outputs[0], function)
    return cells
