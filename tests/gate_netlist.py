"""Reader for the flat gate-level netlist, the cell LEF and the supplies in a placed DEF."""

import os
import re
import subprocess
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEF_FILES = [
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def reference(name):
    """A name as it is written in a hierarchical reference."""
    if name.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def selected(base, index):
    """Key of one bit of a vector; a bit of an escaped vector keeps its escape."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", base):
        return f"{base}[{index}]"
    return f"\\{base} [{index}]"


class Netlist:
    """One flat module: ports, cell instances with their pin bits, and assigns."""

    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self._parse(Path(path).read_text())

    def _parse(self, text):
        tokens = TOKEN.findall(COMMENT.sub(" ", text))
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            if expected is not None and token != expected:
                raise ValueError(f"netlist: expected {expected!r}, found {token!r} near token {position}")
            position += 1
            return token

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def bits():
            token = take()
            if token == "{":
                result = []
                while True:
                    result += bits()
                    if take() == "}":
                        return result
            if "'" in token:
                width, value = token.split("'")
                digits = value[1:].replace("_", "")
                if value[0] in "bB" and len(digits) == int(width):
                    return [f"1'b{digit}" for digit in digits.lower()]
                return [f"{width}'{value.lower()}"]
            base = name(token)
            if tokens[position] == "[":
                take("[")
                high = int(take())
                low = high
                if tokens[position] == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [selected(base, index) for index in range(high, low + step, step)]
            if base in self.vectors:
                high, low = self.vectors[base]
                step = -1 if high >= low else 1
                return [selected(base, index) for index in range(high, low + step, step)]
            return [base]

        while position < len(tokens):
            token = take()
            if token == "module":
                self.module = name(take())
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                vector = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    vector = (high, low)
                while True:
                    net = name(take())
                    if vector:
                        self.vectors[net] = vector
                    if token != "wire":
                        self.ports[net] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = bits()
                take("=")
                right = bits()
                take(";")
                self.assigns += list(zip(left, right))
            elif token in ("endmodule",):
                continue
            else:
                cell = token
                instance = name(take())
                pins = {}
                take("(")
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = bits() if tokens[position] != ")" else []
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[instance] = (cell, pins)

    def port_bits(self, port):
        if port in self.vectors:
            high, low = self.vectors[port]
            step = -1 if high >= low else 1
            return [selected(port, index) for index in range(high, low + step, step)]
        return [port]


class Library:
    """Pin directions and supply pins of every LEF macro."""

    def __init__(self, paths=LEF_FILES):
        self.directions = defaultdict(dict)
        self.supplies = defaultdict(set)
        for path in paths:
            macro = pin = None
            for line in Path(path).read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and pin:
                    self.directions[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] == "POWER":
                    self.supplies[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1].split("[")[0] == pin:
                    pin = None

    def outputs(self, cell):
        return [pin for pin, direction in self.directions[cell].items() if direction == "OUTPUT"]


class Drivers:
    """Driver of every net bit: an instance output, an input port or an assign."""

    def __init__(self, netlist, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (cell, pins) in netlist.instances.items():
            if cell not in library.directions:
                raise ValueError(f"netlist: cell {cell} of {instance} is in no LEF")
            outputs = set(library.outputs(cell))
            for pin, net_bits in pins.items():
                for index, net in enumerate(net_bits):
                    if pin in outputs:
                        if net in self.driver:
                            raise ValueError(f"netlist: {net} has two drivers")
                        self.driver[net] = ("cell", instance, pin)
                    else:
                        self.loads[net].append((instance, pin, index))
        for port, direction in netlist.ports.items():
            if direction == "input":
                for net in netlist.port_bits(port):
                    self.driver[net] = ("port", net, None)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right, None)
            self.loads[right].append((None, left, 0))


def read_supplies(def_path, netlist, library):
    """Supply net of every instance, from the SPECIALNETS connections of a DEF."""
    text = Path(def_path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not components or not special:
        raise ValueError(f"{def_path}: no COMPONENTS or SPECIALNETS section")

    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        masters[match.group(1).replace("\\", "")] = match.group(2)

    supply = {}
    for entry in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
        net = entry.split()[0]
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance == "PIN":
                continue
            if instance == "*":
                chosen = [name for name, master in masters.items() if pin in library.supplies.get(master, ())]
            else:
                chosen = [instance.replace("\\", "")]
            for name in chosen:
                if pin not in library.supplies.get(masters.get(name), ()):
                    continue
                if supply.get(name, net) != net:
                    raise ValueError(f"{def_path}: {name} is on both {supply[name]} and {net}")
                supply[name] = net

    # Fill, decap and antenna cells drive nothing and may be left out
    missing = [name for name, (cell, _) in netlist.instances.items() if name not in supply and library.outputs(cell)]
    if missing:
        raise ValueError(f"{def_path}: {len(missing)} netlist instances have no supply (first {missing[0]})")
    return supply


def simulate(work, sources, top, seed="1"):
    """Run the simulator on the sources, with work and tests/ as include folders; returns its exit and log."""
    root = Path(__file__).resolve().parent.parent
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"+incdir+{work.resolve()}", f"+incdir+{root / 'tests'}"] + [str(Path(source).resolve()) for source in sources]
    (work / "files.f").write_text("\n".join(lines) + "\n")
    log = work / "sim.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(
                [str(root / "tools" / "netsim.sh"), str(work / "files.f"), top, str(seed)],
                stdout=out, stderr=subprocess.STDOUT, timeout=300,
            ).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, log.read_text()
