"""SAT test generation on one fault's cone, in the dual-rail ternary encoding of the frame.

One formula serves both models. Four selector variables relax the protocol: bank outputs and spare
flops free instead of X, scan_mode free instead of 1, scan_en free instead of 0, bank inputs
observed. All four false is the protocol, all four true is the free model in which an untestable
fault is redundant."""

import heapq

from pysat.solvers import Solver

from frame import CONSTANT, INPUT, LOGIC, UNKNOWN

CAUSES = ("bank_output", "scan_mode", "scan_en", "bank_input")

FRAME = None
TARGETS = None
CONFLICTS = 20000
_literals = {}


def literals(function):
    if function not in _literals:
        _literals[function] = (
            [function.literals(prime) for prime in function.ones],
            [function.literals(prime) for prime in function.zeros],
        )
    return _literals[function]


class Formula:
    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.true = 1

    def new(self):
        self.count += 1
        return self.count

    def gate(self, function, sources):
        """Output rails of a cell from the rails of its inputs, exact over the ternary values."""
        one, zero = self.new(), self.new()
        ones, zeros = literals(function)
        for output, primes in ((one, ones), (zero, zeros)):
            terms = []
            for prime in primes:
                factors = [sources[index][0] if bit else sources[index][1] for index, bit in prime]
                self.clauses.append([-factor for factor in factors] + [output])
                if len(factors) == 1:
                    terms.append(factors[0])
                else:
                    term = self.new()
                    for factor in factors:
                        self.clauses.append([-term, factor])
                    terms.append(term)
            self.clauses.append([-output] + terms)
        self.clauses.append([-one, -zero])
        return one, zero


def constants(frame, mode):
    """Rails of every node with all free inputs X: the values that hold for every pattern of a model."""
    one = [0] * len(frame.kind)
    zero = [0] * len(frame.kind)
    for node in frame.order:
        kind = frame.kind[node]
        role = frame.role.get(node)
        if kind == CONSTANT:
            if (role == "scan_mode" and mode in ("scan_mode", "free")) or (role == "scan_en" and mode in ("scan_en", "free")):
                continue
            if frame.value[node]:
                one[node] = 1
            else:
                zero[node] = 1
        elif kind not in (INPUT, UNKNOWN):
            arguments = []
            for source in frame.inputs[node]:
                arguments += (one[source], zero[source])
            one[node], zero[node] = frame.function[node].evaluate(*arguments, 1)
    return one, zero


def reach(frame, known, location, stuck):
    """Nodes that can differ from the good machine, given the values known in every pattern."""
    one, zero = known
    start = location[1]

    def blocked(node, differing, forced=None):
        arguments = []
        for position, source in enumerate(frame.inputs[node]):
            if forced is not None and position == forced:
                arguments += (0, 0)
            elif source in differing:
                arguments += (0, 0)
            else:
                arguments += (one[source], zero[source])
        high, low = frame.function[node].evaluate(*arguments, 1)
        return bool(high or low)

    if location[0] == "stem":
        if (one[start] if stuck else zero[start]):
            return set()
    else:
        source = frame.inputs[start][location[2]]
        if (one[source] if stuck else zero[source]) or blocked(start, (), location[2]):
            return set()
    differing = {start}
    queue = []
    queued = set()
    for reader in frame.fanout[start]:
        queued.add(reader)
        heapq.heappush(queue, (frame.level[reader], reader))
    while queue:
        _, node = heapq.heappop(queue)
        if blocked(node, differing):
            continue
        differing.add(node)
        for reader in frame.fanout[node]:
            if reader not in queued:
                queued.add(reader)
                heapq.heappush(queue, (frame.level[reader], reader))
    return differing


def encode(frame, location, stuck, cone):
    """Formula of one fault over its cone; None if no observation point is in the cone."""
    start = location[1]
    bank_inputs = set(frame.bank_inputs)
    observed = [node for node in cone if node in frame.observed]
    observed_banks = [node for node in cone if node in bank_inputs]
    if not observed and not observed_banks:
        return None

    support = set()
    pending = list(cone)
    while pending:
        node = pending.pop()
        if node in support:
            continue
        support.add(node)
        pending.extend(frame.inputs[node])

    formula = Formula()
    true = formula.true
    selectors = {cause: formula.new() for cause in CAUSES}
    good = {}
    for node in sorted(support, key=frame.level.__getitem__):
        kind = frame.kind[node]
        role = frame.role.get(node)
        if kind == INPUT:
            variable = formula.new()
            good[node] = (variable, -variable)
        elif kind == CONSTANT and role == "scan_mode":
            variable = formula.new()
            formula.clauses.append([variable, selectors["scan_mode"]])
            good[node] = (variable, -variable)
        elif kind == CONSTANT and role == "scan_en":
            variable = formula.new()
            formula.clauses.append([-variable, selectors["scan_en"]])
            good[node] = (variable, -variable)
        elif kind == CONSTANT:
            good[node] = (true, -true) if frame.value[node] else (-true, true)
        elif kind == UNKNOWN:
            one, zero = formula.new(), formula.new()
            free = selectors["bank_output"]
            formula.clauses += [[-one, free], [-zero, free], [one, zero, -free], [-one, -zero]]
            good[node] = (one, zero)
        else:
            good[node] = formula.gate(frame.function[node], [good[source] for source in frame.inputs[node]])

    # Faulty machine, and a difference variable on each cone node: a known difference at a node
    # needs a known difference at one of its inputs, which lets the solver refute blocked paths early.
    faulty = {}
    different = {}
    held = (true, -true) if stuck else (-true, true)
    for node in sorted(cone, key=frame.level.__getitem__):
        if node == start and location[0] == "stem":
            faulty[node] = held
        else:
            sources = [faulty.get(source, good[source]) for source in frame.inputs[node]]
            if node == start:
                sources[location[2]] = held
            faulty[node] = formula.gate(frame.function[node], sources)
        (good_one, good_zero), (faulty_one, faulty_zero) = good[node], faulty[node]
        rising, falling, differs = formula.new(), formula.new(), formula.new()
        formula.clauses += [[-rising, good_zero], [-rising, faulty_one], [-falling, good_one], [-falling, faulty_zero],
                            [-differs, rising, falling]]
        if node != start:
            formula.clauses.append([-differs] + [different[source] for source in frame.inputs[node] if source in different])
        different[node] = differs

    detections = [different[node] for node in observed]
    for node in observed_banks:
        formula.clauses.append([-different[node], selectors["bank_input"]])
        detections.append(different[node])
    formula.clauses.append(detections)
    formula.good = good
    formula.faulty = faulty
    formula.different = different
    formula.observed = observed
    inputs = [(node, good[node][0]) for node in support if frame.kind[node] == INPUT]
    return formula, selectors, inputs


KNOWN = {}


def prepare(frame):
    for mode in ("protocol", "scan_mode", "scan_en", "free"):
        KNOWN[mode] = constants(frame, mode)


def observes(frame, cone, banks=False):
    if banks:
        return any(node in frame.observed or frame.reaches_bank[node] and not frame.fanout[node] for node in cone)
    return any(node in frame.observed for node in cone)


SUPPORT = {}


def support_size(frame, node):
    if node not in SUPPORT:
        seen = set()
        pending = [node]
        while pending:
            current = pending.pop()
            if current not in seen:
                seen.add(current)
                pending.extend(frame.inputs[current])
        SUPPORT[node] = len(seen)
    return SUPPORT[node]


def narrowed(frame, cone, banks, count=3):
    """The cone cut to the fanin of its cheapest few observation points, or None if that is all of it.

    The cut cone still holds every node that can carry the fault to the points kept, so a test found
    on it is a test, while a proof of untestability needs the whole cone."""
    points = [node for node in cone if node in frame.observed or (banks and node in BANK_INPUTS)]
    if len(points) <= count:
        return None
    points.sort(key=lambda node: support_size(frame, node))
    kept = set()
    pending = points[:count]
    while pending:
        node = pending.pop()
        if node in kept or node not in cone:
            continue
        kept.add(node)
        pending.extend(frame.inputs[node])
    return kept


def relaxed_cube(frame, formula, model, location, stuck):
    """The inputs that a test needs, found backward from one detecting point.

    Every needed node value is forced by one prime implicant of its cell whose literals hold in the
    model, so the exact ternary simulation of the cube, all other inputs X, still sees the fault."""
    def holds(literal):
        return literal > 0 and model[literal - 1] > 0 or literal < 0 and model[-literal - 1] < 0

    def value(rails):
        return 1 if holds(rails[0]) else 0 if holds(rails[1]) else None

    start = location[1]
    point = next(node for node in formula.observed if holds(formula.different[node]))
    needed = {}
    queue = []
    seen = set()

    def require(node, faulty):
        faulty = faulty and node in formula.faulty
        if (node, faulty) not in seen:
            seen.add((node, faulty))
            heapq.heappush(queue, (-frame.level[node], node, faulty))

    require(point, False)
    require(point, True)
    while queue:
        _, node, faulty = heapq.heappop(queue)
        kind = frame.kind[node]
        if kind == INPUT:
            needed[node] = value(formula.good[node])
            continue
        if kind != LOGIC or (faulty and node == start and location[0] == "stem"):
            continue
        rails = formula.faulty[node] if faulty else formula.good[node]
        bit = value(rails)
        sources = frame.inputs[node]
        held = location[2] if faulty and node == start else None

        def source_value(position):
            source = sources[position]
            table = formula.faulty if faulty and source in formula.faulty else formula.good
            return value(table[source])

        ones, zeros = literals(frame.function[node])
        best = None
        for prime in (ones if bit else zeros):
            if all((position == held and bit_value == stuck) or source_value(position) == bit_value
                   for position, bit_value in prime):
                cost = sum(1 for position, _ in prime
                           if position != held and (sources[position], faulty and sources[position] in formula.faulty) not in seen)
                if best is None or cost < best[0]:
                    best = (cost, prime)
        if best is None:
            raise RuntimeError(f"no implicant of {frame.name[node]} holds in the model")
        for position, _ in best[1]:
            if position != held:
                require(sources[position], faulty)
    return sorted(needed.items())


BANK_INPUTS = set()


def generate(group):
    """(group, class, cause, cube) for one target, cube as [(node, bit)] for a detected fault."""
    frame = FRAME
    location, stuck = TARGETS[group]
    if not BANK_INPUTS:
        BANK_INPUTS.update(frame.bank_inputs)

    class Query:
        def __init__(self, cone):
            encoded = encode(frame, location, stuck, cone)
            self.empty = encoded is None
            if not self.empty:
                self.formula, self.selectors, self.inputs = encoded
                self.solver = Solver(name="g4", bootstrap_with=self.formula.clauses)

        def solve(self, relaxed):
            self.solver.conf_budget(CONFLICTS)
            return self.solver.solve_limited(
                assumptions=[self.selectors[cause] if cause in relaxed else -self.selectors[cause] for cause in CAUSES])

        def cube(self):
            return relaxed_cube(frame, self.formula, self.solver.get_model(), location, stuck)

        def close(self):
            if not self.empty:
                self.solver.delete()

    def attempt(cone, banks, relaxed):
        """Solve on a cut cone first, then on the whole cone unless the cut one found a test."""
        cut = narrowed(frame, cone, banks)
        if cut is not None:
            query = Query(cut)
            result = None if query.empty else query.solve(relaxed)
            if result:
                return result, query
            query.close()
        query = Query(cone)
        if query.empty:
            return False, query
        return query.solve(relaxed), query

    # Protocol
    cone = reach(frame, KNOWN["protocol"], location, stuck)
    if observes(frame, cone):
        result, query = attempt(cone, False, ())
        try:
            if result is None:
                return group, "AB", "abort_limit", None
            if result:
                return group, "DT", "sat", query.cube()
        finally:
            query.close()

    # Free model, then the single relaxation that makes it testable
    free_cone = reach(frame, KNOWN["free"], location, stuck)
    result, query = attempt(free_cone, True, CAUSES)
    try:
        if query.empty:
            return group, "RE", "unobservable", None
        if result is None:
            return group, "AB", "abort_limit", None
        if not result:
            return group, "RE", "redundant_sat", None
        for cause, mode in (("bank_output", "protocol"), ("scan_mode", "scan_mode"), ("scan_en", "scan_en")):
            if observes(frame, reach(frame, KNOWN[mode], location, stuck)) and query.solve((cause,)):
                # A fault that only scan_en high lets through acts in shift, where the patterns'
                # loads can show it, so it is left not detected rather than called untestable
                if cause == "scan_en":
                    return group, "ND", "shift_only", None
                return group, "AU", cause, None
        if observes(frame, cone, banks=True) and query.solve(("bank_input",)):
            return group, "AU", "bank_input", None
        return group, "AU", "protocol", None
    finally:
        query.close()
