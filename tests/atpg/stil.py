"""Reader for the STIL subset of the production test patterns, and its cycle table."""

import operator
import re
from dataclasses import dataclass, field
from pathlib import Path

CYCLE_NS = 40.0
DRIVE_NS = 0.0
STROBE_NS = 10.0
PULSE_NS = (20.0, 30.0)
CLOCKS = ("clk", "axi_clk")
SCAN_PROCEDURE = "load_unload"
CAPTURE_PROCEDURE = "capture"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<quoted>'[^'\n]*')
  | (?P<punct>[{};=:])
  | (?P<word>[^\s{};="':]+)
""", re.S | re.X)


class StilError(ValueError):
    pass


@dataclass
class Token:
    kind: str
    text: str
    line: int


@dataclass
class Statement:
    words: list
    body: list = None
    line: int = 0
    label: str = None

    @property
    def keyword(self):
        return self.words[0].text if self.words else None


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "ann":
            tokens.append(Token("ann", value[value.index("{*") + 2:-2].strip(), line))
        elif kind not in ("space", "line_comment", "block_comment"):
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_block(tokens, position, closing):
    """Statements up to the matching brace: words ending in ';' or in a braced body."""
    statements = []
    while True:
        if position >= len(tokens):
            if closing:
                raise StilError("end of file inside a block")
            return statements, position
        token = tokens[position]
        if token.kind == "punct" and token.text == "}":
            if not closing:
                raise StilError(f"line {token.line}: unbalanced '}}'")
            return statements, position + 1
        if token.kind == "ann":
            statements.append(Statement([Token("word", "Ann", token.line), token], line=token.line))
            position += 1
            continue

        label = None
        if (position + 1 < len(tokens) and tokens[position + 1].kind == "punct" and tokens[position + 1].text == ":"
                and token.kind in ("string", "word")):
            label = token.text.strip('"')
            position += 2
            token = tokens[position]

        words = []
        while True:
            if position >= len(tokens):
                raise StilError(f"line {token.line}: statement without end")
            current = tokens[position]
            if current.kind == "punct" and current.text == ";":
                statements.append(Statement(words, None, token.line, label))
                position += 1
                break
            if current.kind == "punct" and current.text == "{":
                body, position = parse_block(tokens, position + 1, True)
                statements.append(Statement(words, body, token.line, label))
                break
            if current.kind == "punct" and current.text == "}":
                raise StilError(f"line {current.line}: statement ends without ';'")
            if current.kind == "ann":
                raise StilError(f"line {current.line}: annotation inside a statement")
            words.append(current)
            position += 1
        if not words:
            raise StilError(f"line {token.line}: empty statement")


def unquote(token):
    if token.kind != "string":
        raise StilError(f"line {token.line}: expected a quoted name, found {token.text!r}")
    return token.text[1:-1]


def expand_name(name):
    """A signal name with a [m..n] range stands for one signal a bit."""
    match = re.fullmatch(r"(.*)\[(\d+)\.\.(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


def parse_time(token):
    if token.kind != "quoted":
        raise StilError(f"line {token.line}: expected a time in quotes, found {token.text!r}")
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(ns|ps|us)\s*", token.text[1:-1])
    if not match:
        raise StilError(f"line {token.line}: cannot read time {token.text}")
    scale = {"ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
    return float(match.group(1)) * scale


def vector_data(words):
    """WFC characters of a vector assignment, with \\r repeats expanded."""
    characters = []
    index = 0
    while index < len(words):
        token = words[index]
        if token.kind != "word":
            raise StilError(f"line {token.line}: unexpected {token.text!r} in vector data")
        text = token.text
        if text.startswith("\\r"):
            count = text[2:]
            if not count:
                index += 1
                if index >= len(words):
                    raise StilError(f"line {token.line}: repeat without a count")
                count = words[index].text
            if not count.isdigit() or index + 1 >= len(words):
                raise StilError(f"line {token.line}: cannot read repeat {text!r}")
            index += 1
            repeated = words[index].text
            if "\\" in repeated or words[index].kind != "word":
                raise StilError(f"line {token.line}: cannot read repeat of {repeated!r}")
            characters.append(repeated * int(count))
        elif "\\" in text:
            raise StilError(f"line {token.line}: vector data form {text!r} is not supported")
        else:
            characters.append(text)
        index += 1
    return "".join(characters)


@dataclass
class Chain:
    name: str
    length: int
    scan_in: str
    scan_out: str
    inversion: int
    clock: str
    cells: list = field(default_factory=list)


@dataclass
class Call:
    procedure: str
    data: dict
    line: int
    annotation: str = None


class Stil:
    def __init__(self, path):
        self.path = Path(path)
        self.signals = {}
        self.order = []
        self.groups = {}
        self.group_scan = {}
        self.chains = []
        self.period = None
        self.waveforms = {}
        self.procedures = {}
        self.calls = []
        self.pattern_name = None
        self.header = []
        self._read(tokenize(self.path.read_text()))

    # top-level blocks
    def _read(self, tokens):
        statements, _ = parse_block(tokens, 0, False)
        if not statements or statements[0].keyword != "STIL":
            raise StilError("the file does not start with a STIL statement")
        version = statements[0].words[1].text if len(statements[0].words) > 1 else ""
        if version != "1.0":
            raise StilError(f"STIL version {version!r}, expected 1.0")
        if statements[0].body:
            for statement in statements[0].body:
                if statement.keyword != "Design":
                    raise StilError(f"line {statement.line}: unknown STIL extension {statement.keyword!r}")
        readers = {
            "Header": self._header, "Signals": self._signals, "SignalGroups": self._signal_groups,
            "ScanStructures": self._scan_structures, "Timing": self._timing, "PatternBurst": self._burst,
            "PatternExec": self._exec, "Procedures": self._procedures, "Pattern": self._pattern,
        }
        seen = set()
        for statement in statements[1:]:
            keyword = statement.keyword
            if keyword == "Ann":
                self.header.append(statement.words[1].text)
                continue
            if keyword not in readers:
                raise StilError(f"line {statement.line}: block {keyword!r} is not understood")
            if keyword in seen and keyword not in ("ScanStructures",):
                raise StilError(f"line {statement.line}: second {keyword} block")
            seen.add(keyword)
            if statement.body is None:
                raise StilError(f"line {statement.line}: {keyword} without a body")
            readers[keyword](statement)
        for needed in ("Signals", "SignalGroups", "Timing", "Procedures", "Pattern"):
            if needed not in seen:
                raise StilError(f"no {needed} block")

    def _header(self, block):
        for statement in block.body:
            if statement.keyword in ("Title", "Date", "Source"):
                self.header.append(" ".join(word.text.strip('"') for word in statement.words[1:]))
            elif statement.keyword == "History":
                self.header += [inner.words[1].text for inner in statement.body or [] if inner.keyword == "Ann"]
            elif statement.keyword == "Ann":
                self.header.append(statement.words[1].text)
            else:
                raise StilError(f"line {statement.line}: header entry {statement.keyword!r} is not understood")

    def _signals(self, block):
        for statement in block.body:
            if statement.keyword == "Ann":
                continue
            if len(statement.words) != 2:
                raise StilError(f"line {statement.line}: cannot read signal declaration")
            names = expand_name(unquote(statement.words[0]))
            direction = statement.words[1].text
            if direction not in ("In", "Out"):
                raise StilError(f"line {statement.line}: signal type {direction!r} is not supported")
            for inner in statement.body or []:
                if inner.keyword not in ("ScanIn", "ScanOut"):
                    raise StilError(f"line {inner.line}: signal attribute {inner.keyword!r} is not understood")
            for name in names:
                if name in self.signals:
                    raise StilError(f"line {statement.line}: signal {name} declared twice")
                self.signals[name] = direction
                self.order.append(name)

    def _reference(self, token, line):
        """Signals named by a quoted signal expression: names joined by '+'."""
        if token.kind == "quoted":
            text = token.text[1:-1]
        elif token.kind == "string":
            text = token.text
        else:
            raise StilError(f"line {line}: expected a signal expression, found {token.text!r}")
        members = []
        for part in text.split("+"):
            part = part.strip()
            if not re.fullmatch(r'"[^"]+"', part):
                raise StilError(f"line {line}: cannot read {part!r} in a signal expression")
            name = part[1:-1]
            if name in self.groups:
                members += self.groups[name]
                continue
            for bit in expand_name(name):
                if bit not in self.signals:
                    raise StilError(f"line {line}: signal {bit} is not declared")
                members.append(bit)
        if len(set(members)) != len(members):
            raise StilError(f"line {line}: signal expression names a signal twice")
        return members

    def _signal_groups(self, block):
        for statement in block.body:
            if statement.keyword == "Ann":
                continue
            words = statement.words
            if len(words) != 3 or words[1].text != "=":
                raise StilError(f"line {statement.line}: cannot read signal group")
            name = unquote(words[0])
            if name in self.groups or name in self.signals:
                raise StilError(f"line {statement.line}: group {name} is defined twice")
            self.groups[name] = self._reference(words[2], statement.line)
            for inner in statement.body or []:
                if inner.keyword in ("ScanIn", "ScanOut") and len(inner.words) <= 2:
                    self.group_scan[name] = inner.keyword
                else:
                    raise StilError(f"line {inner.line}: group attribute {inner.keyword!r} is not understood")

    def _scan_structures(self, block):
        for statement in block.body:
            if statement.keyword != "ScanChain" or len(statement.words) != 2 or statement.body is None:
                raise StilError(f"line {statement.line}: {statement.keyword!r} is not understood in ScanStructures")
            fields = {}
            cells = []
            for inner in statement.body:
                keyword = inner.keyword
                values = inner.words[1:]
                if keyword == "ScanCells":
                    inverted = False
                    for token in values:
                        if token.kind == "word" and token.text == "!":
                            inverted = True
                            continue
                        if token.kind == "word" and token.text.startswith("!"):
                            raise StilError(f"line {inner.line}: cannot read scan cell {token.text!r}")
                        cells.append((unquote(token), inverted))
                        inverted = False
                    if inverted:
                        raise StilError(f"line {inner.line}: '!' without a scan cell")
                elif keyword in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock"):
                    if len(values) != 1 or keyword in fields:
                        raise StilError(f"line {inner.line}: cannot read {keyword}")
                    fields[keyword] = values[0]
                else:
                    raise StilError(f"line {inner.line}: {keyword!r} is not understood in a scan chain")
            missing = {"ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock"} - set(fields)
            if missing:
                raise StilError(f"line {statement.line}: scan chain without {', '.join(sorted(missing))}")
            length = fields["ScanLength"].text
            inversion = fields["ScanInversion"].text
            if not length.isdigit() or inversion not in ("0", "1"):
                raise StilError(f"line {statement.line}: cannot read ScanLength or ScanInversion")
            chain = Chain(unquote(statement.words[1]), int(length), unquote(fields["ScanIn"]),
                          unquote(fields["ScanOut"]), int(inversion), unquote(fields["ScanMasterClock"]), cells)
            if len(cells) != chain.length:
                raise StilError(f"chain {chain.name}: ScanLength {chain.length}, {len(cells)} cells listed")
            for pin, direction in ((chain.scan_in, "In"), (chain.scan_out, "Out"), (chain.clock, "In")):
                if self.signals.get(pin) != direction:
                    raise StilError(f"chain {chain.name}: {pin} is not a declared {direction} signal")
            self.chains.append(chain)

    def _timing(self, block):
        for statement in block.body:
            if statement.keyword == "Ann":
                continue
            if statement.keyword != "WaveformTable" or statement.body is None:
                raise StilError(f"line {statement.line}: {statement.keyword!r} is not understood in Timing")
            name = unquote(statement.words[1])
            if self.waveforms:
                raise StilError(f"line {statement.line}: second waveform table {name}")
            self.table_name = name
            for inner in statement.body:
                if inner.keyword == "Period":
                    self.period = parse_time(inner.words[1])
                elif inner.keyword == "Waveforms":
                    for entry in inner.body or []:
                        self._waveform(entry)
                elif inner.keyword != "Ann":
                    raise StilError(f"line {inner.line}: {inner.keyword!r} is not understood in a waveform table")
        if self.period is None or not self.waveforms:
            raise StilError("the waveform table has no period or no waveforms")

    def _waveform(self, entry):
        if len(entry.words) != 1 or entry.body is None:
            raise StilError(f"line {entry.line}: cannot read waveform entry")
        members = self._reference(entry.words[0], entry.line)
        for shape in entry.body:
            if len(shape.words) != 1 or shape.body is None:
                raise StilError(f"line {shape.line}: cannot read waveform")
            characters = shape.words[0].text
            events = [[] for _ in characters]
            for event in shape.body:
                if len(event.words) != 2:
                    raise StilError(f"line {event.line}: cannot read waveform event")
                time = parse_time(event.words[0])
                codes = event.words[1].text.split("/")
                if len(codes) == 1:
                    codes = codes * len(characters)
                if len(codes) != len(characters):
                    raise StilError(f"line {event.line}: {len(codes)} events for {len(characters)} characters")
                for index, code in enumerate(codes):
                    if code not in ("D", "U", "N", "Z", "P", "L", "H", "X", "T"):
                        raise StilError(f"line {event.line}: event {code!r} is not understood")
                    events[index].append((time, code))
            for member in members:
                for character, timeline in zip(characters, events):
                    table = self.waveforms.setdefault(member, {})
                    if character in table:
                        raise StilError(f"line {shape.line}: {member} has two waveforms for {character!r}")
                    table[character] = timeline

    def _burst(self, block):
        for statement in block.body:
            if statement.keyword != "PatList":
                raise StilError(f"line {statement.line}: {statement.keyword!r} is not understood in PatternBurst")

    def _exec(self, block):
        for statement in block.body:
            if statement.keyword not in ("PatternBurst", "Timing", "Ann"):
                raise StilError(f"line {statement.line}: {statement.keyword!r} is not understood in PatternExec")

    def _procedures(self, block):
        for statement in block.body:
            if statement.keyword == "Ann":
                continue
            if len(statement.words) != 1 or statement.body is None:
                raise StilError(f"line {statement.line}: cannot read procedure")
            self.procedures[unquote(statement.words[0])] = statement.body
        for needed in (SCAN_PROCEDURE, CAPTURE_PROCEDURE):
            if needed not in self.procedures:
                raise StilError(f"no procedure {needed!r}")

    def _pattern(self, block):
        self.pattern_name = unquote(block.words[1]) if len(block.words) > 1 else None
        annotation = None
        for statement in block.body:
            keyword = statement.keyword
            if keyword == "Ann":
                annotation = statement.words[1].text
            elif keyword == "W":
                self._check_table(statement)
            elif keyword in ("Call", "Macro"):
                if len(statement.words) != 2:
                    raise StilError(f"line {statement.line}: cannot read {keyword}")
                name = unquote(statement.words[1])
                if name not in self.procedures:
                    raise StilError(f"line {statement.line}: call of unknown procedure {name!r}")
                data = {}
                for assignment in statement.body or []:
                    words = assignment.words
                    if len(words) < 3 or words[1].text != "=" or assignment.body is not None:
                        raise StilError(f"line {assignment.line}: cannot read call data")
                    target = unquote(words[0])
                    if target in data:
                        raise StilError(f"line {assignment.line}: {target} given twice")
                    data[target] = vector_data(words[2:])
                self.calls.append(Call(name, data, statement.line, annotation))
                annotation = None
            else:
                raise StilError(f"line {statement.line}: {keyword!r} is not understood in the pattern block")

    def _check_table(self, statement):
        if len(statement.words) != 2 or unquote(statement.words[1]) != self.table_name:
            raise StilError(f"line {statement.line}: unknown waveform table")

    # signal classes
    def members(self, name, line=0):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"line {line}: {name} is neither a signal nor a group")

    def inputs(self):
        return [name for name in self.order if self.signals[name] == "In" and name not in CLOCKS]

    def outputs(self):
        return [name for name in self.order if self.signals[name] == "Out"]


# Waveform meaning under the test protocol
def waveform_meaning(stil):
    """Per signal and WFC: the driven value, the clock pulse flag or the strobe (expect, compare)."""
    if abs(stil.period - CYCLE_NS) > 1e-9:
        raise StilError(f"period {stil.period} ns, the protocol has {CYCLE_NS} ns")
    meaning = {}
    for name in stil.order:
        table = stil.waveforms.get(name)
        if not table:
            raise StilError(f"signal {name} has no waveform")
        kind = stil.signals[name]
        result = {}
        for character, events in table.items():
            if name in CLOCKS:
                codes = [code for _, code in events]
                times = [time for time, _ in events]
                if codes == ["D", "U", "D"] and times == [DRIVE_NS, PULSE_NS[0], PULSE_NS[1]]:
                    result[character] = 1
                elif codes and set(codes) == {"D"} and times[0] == DRIVE_NS:
                    result[character] = 0
                else:
                    raise StilError(f"{name} waveform {character!r} {events} is neither off nor the protocol pulse")
            elif kind == "In":
                if len(events) != 1 or events[0][0] != DRIVE_NS or events[0][1] not in ("D", "U"):
                    raise StilError(f"{name} waveform {character!r} {events} is not a drive at {DRIVE_NS:g} ns")
                result[character] = 1 if events[0][1] == "U" else 0
            else:
                strobes = [(time, code) for time, code in events if not (time == DRIVE_NS and code in ("X", "Z", "N"))]
                if not strobes:
                    result[character] = None
                elif len(strobes) == 1 and strobes[0][0] == STROBE_NS and strobes[0][1] in ("L", "H", "X"):
                    result[character] = {"L": 0, "H": 1, "X": None}[strobes[0][1]]
                else:
                    raise StilError(f"{name} waveform {character!r} {events} is not a strobe at {STROBE_NS:g} ns")
        meaning[name] = result
    return meaning


@dataclass
class Cycles:
    """The applied cycles: per cycle the WFC of every signal, its owner pattern and the call it belongs to."""
    order: list
    vectors: list
    owners: list
    calls: list
    call_rows: list
    patterns: int
    chain_test_rows: tuple


def expand(stil):
    """Every vector of the pattern block in order, with STIL's persistent waveform state."""
    position = {name: index for index, name in enumerate(stil.order)}
    state = [None] * len(stil.order)
    vectors = []
    owners = []
    call_rows = []

    compiled = {}

    def assignments(statement):
        """Per assignment: its name, and per signal its position and WFC ('#' or '%' for call data)."""
        if id(statement) not in compiled:
            entries = []
            for entry in statement.body or []:
                if entry.keyword == "Ann":
                    continue
                words = entry.words
                if len(words) < 3 or words[1].text != "=":
                    raise StilError(f"line {entry.line}: cannot read vector assignment")
                target = unquote(words[0])
                members = stil.members(target, entry.line)
                characters = vector_data(words[2:])
                if len(characters) != len(members):
                    raise StilError(f"line {entry.line}: {len(characters)} characters for the {len(members)} signals of "
                                    f"{target} (a '#' stands for the character of one signal)")
                entries.append((target, entry.line, [(position[member], character)
                                                      for member, character in zip(members, characters)]))
            compiled[id(statement)] = entries
        return compiled[id(statement)]

    def assign(statement, data, used):
        for target, line, pairs in assignments(statement):
            for index, character in pairs:
                if character in "#%":
                    supply = data.get(target)
                    offset = used.get(target, 0)
                    if supply is None or offset >= len(supply):
                        raise StilError(f"line {line}: no call data left for {target}")
                    character = supply[offset]
                    used[target] = offset + 1
                state[index] = character

    def emit(line, owner):
        if None in state:
            raise StilError(f"line {line}: vector with no waveform for {stil.order[state.index(None)]}")
        vectors.append("".join(state))
        owners.append(owner)

    def run(statements, data, used, owner):
        for statement in statements:
            keyword = statement.keyword
            if keyword in ("Ann", None):
                continue
            if keyword == "W":
                stil._check_table(statement)
            elif keyword in ("V", "Vector"):
                assign(statement, data, used)
                emit(statement.line, owner)
            elif keyword in ("C", "Condition"):
                assign(statement, data, used)
            elif keyword == "Shift":
                if id(statement) not in compiled:
                    compiled[id(statement)] = shifted_names(statement)
                names = compiled[id(statement)]
                if not names:
                    raise StilError(f"line {statement.line}: Shift block takes no call data")
                while any(used.get(name, 0) < len(data.get(name, "")) for name in names):
                    before = dict(used)
                    run(statement.body, data, used, owner)
                    if used == before:
                        raise StilError(f"line {statement.line}: Shift block takes no call data")
            else:
                raise StilError(f"line {statement.line}: {keyword!r} is not understood in a procedure")

    # Protocol order: chain test (two scan calls), then scan and capture per pattern, then the last unload
    names = [call.procedure for call in stil.calls]
    if len(names) < 3 or names[:2] != [SCAN_PROCEDURE, SCAN_PROCEDURE] or names[-1] != SCAN_PROCEDURE:
        raise StilError("the pattern block does not start with the two-call chain test and end with an unload")
    middle = names[2:-1]
    if len(middle) % 2 or any(middle[index] != (SCAN_PROCEDURE if index % 2 == 0 else CAPTURE_PROCEDURE)
                              for index in range(len(middle))):
        raise StilError("the pattern block is not a sequence of scan and capture calls")
    patterns = len(middle) // 2

    for index, call in enumerate(stil.calls):
        pattern = (index - 2) // 2 if index >= 2 else -1
        owner = max(pattern - 1, -1) if call.procedure == SCAN_PROCEDURE else pattern
        if call.annotation:
            match = re.search(r"\bpattern\s+(\d+)\b", call.annotation)
            if match and int(match.group(1)) != pattern:
                raise StilError(f"line {call.line}: annotation says pattern {match.group(1)}, the call is in pattern {pattern}")
        used = {}
        start = len(vectors)
        run(stil.procedures[call.procedure], call.data, used, owner)
        for name, text in call.data.items():
            if used.get(name, 0) != len(text):
                raise StilError(f"line {call.line}: {len(text) - used.get(name, 0)} characters of {name} left unused")
        call_rows.append((start, len(vectors)))
    chain_test = (call_rows[0][0], call_rows[1][1])
    return Cycles(stil.order, vectors, owners, [call.procedure for call in stil.calls], call_rows, patterns, chain_test)


def shifted_names(statement):
    names = set()
    for inner in statement.body or []:
        for entry in inner.body or []:
            if len(entry.words) >= 3 and any("#" in word.text or "%" in word.text for word in entry.words[2:]):
                names.add(unquote(entry.words[0]))
    return names


def pattern_rows(cycles, first, last):
    """Rows of patterns first..last: the load of the first through the unload of the last."""
    load_call = 2 + 2 * first
    unload_call = 2 + 2 * (last + 1)
    return cycles.call_rows[load_call][0], cycles.call_rows[unload_call][1]


SCAN_HELD = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "axi_rst_n": 1}


def check_protocol(stil, cycles, meaning):
    """The scan and capture calls as the protocol defines them; the first problems found."""
    problems = []
    longest = max(chain.length for chain in stil.chains)
    position = {name: index for index, name in enumerate(stil.order)}
    held = [name for name in stil.inputs() if not name.startswith("scan_in[")]
    strobed = [name for name in stil.outputs() if not name.startswith("scan_out[")]
    rules = {
        SCAN_PROCEDURE: [(clock, 1) for clock in CLOCKS] + [(name, SCAN_HELD.get(name, 0)) for name in held]
        + [(name, None) for name in strobed],
        CAPTURE_PROCEDURE: [(clock, 1) for clock in CLOCKS] + [("scan_mode", 1), ("scan_en", 0)],
    }
    # Vectors repeat, so each distinct one is judged once
    judged = {}
    for procedure, rule in rules.items():
        names = [name for name, _ in rule]
        take = operator.itemgetter(*(position[name] for name in names))
        judged[procedure] = (take, rule, {})

    for index, (procedure, (start, end)) in enumerate(zip(cycles.calls, cycles.call_rows)):
        count = end - start
        if procedure == SCAN_PROCEDURE and count != longest:
            problems.append(f"scan call {index} has {count} cycles, the longest chain has {longest}")
        if procedure == CAPTURE_PROCEDURE and count != 1:
            problems.append(f"capture call {index} has {count} cycles")
        take, rule, seen = judged[procedure]
        for row in range(start, end):
            key = take(cycles.vectors[row])
            if key not in seen:
                seen[key] = [f"{name} is strobed, only scan_out may be" if wanted is None
                             else f"{name} is {meaning[name][character]}, the protocol has {wanted}"
                             for (name, wanted), character in zip(rule, key) if meaning[name][character] != wanted]
            problems += [f"cycle {row} ({procedure}): {problem}" for problem in seen[key]]
        if len(problems) > 20:
            break
    for call in stil.calls:
        for name, text in call.data.items():
            if name in stil.group_scan and len(text) != longest:
                problems.append(f"call at line {call.line}: {name} has {len(text)} characters, not {longest}")
    return problems[:20]
