"""Stuck-at fault universe of the netlist, its equivalence classes and the classes known before any pattern."""

import re
from collections import Counter, defaultdict

from frame import CLOCKS, SPARE, ordered_ports, port_bits

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLAMP = {"sg13g2_and2_1": 0, "sg13g2_and2_2": 0, "sg13g2_or2_1": 1, "sg13g2_or2_2": 1}


class Fault:
    __slots__ = ("site", "instance", "pin", "index", "stuck", "location", "preset", "cause", "group")

    def __init__(self, site, instance, pin, index, stuck, location):
        self.site = site
        self.instance = instance
        self.pin = pin
        self.index = index
        self.stuck = stuck
        self.location = location
        self.preset = None
        self.cause = None
        self.group = None


def site_name(instance, pin, index, width):
    if instance is None:
        return pin
    return f"{instance}/{pin}[{index}]" if width > 1 else f"{instance}/{pin}"


class Universe:
    def __init__(self, frame, supplies):
        self.frame = frame
        self.netlist = frame.netlist
        self.faults = []
        self.index = {}
        self.net_readers = frame.readers()
        self._enumerate()
        self._units(supplies)
        self._unused()
        self._tied()
        self._chain_test()
        self._collapse()

    # Universe

    def _add(self, instance, pin, index, width, location):
        for stuck in (0, 1):
            fault = Fault(site_name(instance, pin, index, width), instance, pin, index, stuck, location)
            self.index[(instance, pin, index, stuck)] = len(self.faults)
            self.faults.append(fault)

    def _enumerate(self):
        frame = self.frame
        for port in ordered_ports(self.netlist):
            for bit in port_bits(self.netlist, port):
                self._add(None, bit, 0, 1, frame.location[("port", bit)])
        for instance, (cell_name, pins) in self.netlist.instances.items():
            cell = frame.cells.get(cell_name)
            if cell is not None and cell.kind == "filler":
                continue
            for pin, nets in pins.items():
                if not nets:
                    continue
                for index in range(len(nets)):
                    location = frame.location.get((instance, pin, index))
                    if location is None:
                        if cell is not None and cell.kind in ("diode", "scan_flop"):
                            location = ("unused",)
                        else:
                            raise ValueError(f"fault site {instance}/{pin} has no place in the frame")
                    self._add(instance, pin, index, len(nets), location)

    def pin_fault(self, instance, pin, index, stuck):
        return self.faults[self.index[(instance, pin, index, stuck)]]

    # Units and domains

    def _units(self, supplies):
        netlist = self.netlist
        unit = {}
        for instance in netlist.instances:
            parts = instance.split(".")
            if SPARE.match(instance):
                unit[instance] = "spare"
            elif parts[0] == "u_cube" and len(parts) > 1:
                unit[instance] = "u_cube." + parts[1] if len(parts) > 2 else "u_cube"
            elif parts[0] == "u_ao" and len(parts) > 1:
                unit[instance] = "u_ao"

        # Layout-inserted and flattened cells take the unit of their loads, else of their drivers
        drivers = self.frame.drivers
        outputs = defaultdict(list)
        inputs = defaultdict(list)
        for instance, (cell_name, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.frame.resolve(net)
                    kind, source, _ = drivers.driver.get(net, (None, None, None))
                    if kind == "cell" and source == instance:
                        outputs[instance].append(net)
                    else:
                        inputs[instance].append(net)
        unresolved = [instance for instance in netlist.instances if instance not in unit]
        for direction in ("loads", "drivers"):
            changed = True
            while changed and unresolved:
                changed = False
                remaining = []
                for instance in unresolved:
                    votes = Counter()
                    if direction == "loads":
                        for net in outputs[instance]:
                            for reader, _, _ in self.net_readers.get(net, []):
                                if reader in unit and unit[reader] != "spare":
                                    votes[unit[reader]] += 1
                    else:
                        for net in inputs[instance]:
                            kind, source, _ = drivers.driver.get(net, (None, None, None))
                            if kind == "cell" and source in unit and unit[source] != "spare":
                                votes[unit[source]] += 1
                    if votes:
                        unit[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                        changed = True
                    else:
                        remaining.append(instance)
                unresolved = remaining
        for instance in unresolved:
            unit[instance] = "top"

        # A diode takes the unit of the net it protects
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = self.frame.cells.get(cell_name)
            if cell is None or cell.kind != "diode" or not pins.get("A"):
                continue
            kind, source, _ = drivers.driver.get(self.frame.resolve(pins["A"][0]), (None, None, None))
            unit[instance] = unit.get(source, "top") if kind == "cell" else "port" if kind == "port" else unit[instance]
        self.unit = unit

        domain = {}
        names = {"VDD_AO": "PD_AO", "VDD_CUBE": "PD_CUBE"}
        for instance in netlist.instances:
            if instance in supplies:
                domain[instance] = names.get(supplies[instance], supplies[instance])
        for instance, (cell_name, pins) in netlist.instances.items():
            if instance in domain:
                continue
            for nets in pins.values():
                for net in nets:
                    kind, source, _ = drivers.driver.get(self.frame.resolve(net), (None, None, None))
                    if kind == "cell" and source in domain:
                        domain[instance] = domain[source]
            domain.setdefault(instance, "port")
        self.domain = domain

    def unit_of(self, fault):
        return "port" if fault.instance is None else self.unit[fault.instance]

    def domain_of(self, fault):
        return "port" if fault.instance is None else self.domain[fault.instance]

    # Unused

    def _unused(self):
        netlist = self.netlist
        cells = self.frame.cells
        unused = set()
        for instance, (cell_name, _) in netlist.instances.items():
            cell = cells.get(cell_name)
            if SPARE.match(instance) or (cell is not None and cell.kind == "diode"):
                unused.add(instance)
        changed = True
        while changed:
            changed = False
            for instance, (cell_name, pins) in netlist.instances.items():
                cell = cells.get(cell_name)
                if instance in unused or cell is None or cell.kind not in ("tie", "logic"):
                    continue
                readers = []
                for net in pins.get(cell.output, []):
                    readers += self.net_readers.get(self.frame.resolve(net), [])
                if cell.kind == "logic" and not readers:
                    continue
                if all(reader in unused for reader, _, _ in readers):
                    unused.add(instance)
                    changed = True
        self.unused = unused
        for fault in self.faults:
            if fault.instance in unused:
                fault.preset = "UU"
                fault.cause = "antenna" if cells.get(netlist.instances[fault.instance][0]) and \
                    cells[netlist.instances[fault.instance][0]].kind == "diode" else "spare"

    # Tied

    def _tied(self):
        for instance, (cell_name, pins) in self.netlist.instances.items():
            cell = self.frame.cells.get(cell_name)
            if cell is None or cell.kind != "tie" or instance in self.unused:
                continue
            self._preset(self.pin_fault(instance, cell.output, 0, cell.tie), "TI", "tie")
            for net in pins.get(cell.output, []):
                for reader, pin, index in self.net_readers.get(self.frame.resolve(net), []):
                    if reader is None:
                        self._preset(self.pin_fault(None, pin, 0, cell.tie), "TI", "tie")
                    elif reader not in self.unused:
                        self._preset(self.pin_fault(reader, pin, index, cell.tie), "TI", "tie")

    def _preset(self, fault, preset, cause):
        if fault.preset is None:
            fault.preset = preset
            fault.cause = cause

    # Chain test

    def _chain_test(self):
        """Faults that stop or corrupt shifting, so the flush sees them."""
        frame = self.frame
        netlist = self.netlist
        drivers = frame.drivers

        def mark(instance, pin, index, stuck, cause):
            fault = self.pin_fault(instance, pin, index, stuck)
            if fault.preset in (None, "TI"):
                fault.preset = "DI"
                fault.cause = cause

        def both(instance, pin, index, cause):
            mark(instance, pin, index, 0, cause)
            mark(instance, pin, index, 1, cause)

        def path_back(net, until, clamps):
            """Cells from a scan input back to its source, stopping at a flop or port."""
            while True:
                net = frame.resolve(net)
                kind, source, pin = drivers.driver.get(net, (None, None, None))
                if kind == "port":
                    both(None, source, 0, "chain_scan_path")
                    return
                if kind != "cell":
                    raise ValueError(f"scan path net {net} has no driver")
                cell_name, pins = netlist.instances[source]
                both(source, pin, 0, "chain_scan_path")
                if "SCD" in pins or source in until:
                    return
                if BUFFER.match(cell_name) or INVERTER.match(cell_name):
                    both(source, "A", 0, "chain_scan_path")
                    net = pins["A"][0]
                elif clamps and cell_name in CLAMP:
                    both(source, "A", 0, "chain_scan_path")
                    mark(source, "B", 0, CLAMP[cell_name], "chain_scan_path")
                    net = pins["A"][0]
                else:
                    raise ValueError(f"scan path passes {source} ({cell_name})")

        # Scan path
        for chain in frame.chains:
            for member in chain["members"]:
                both(member, "SCD", 0, "chain_scan_path")
                path_back(netlist.instances[member][1]["SCD"][0], set(), False)
            both(None, chain["scan_out"], 0, "chain_scan_path")
            path_back(chain["scan_out"], set(), True)

        # Clock paths to the chained flops
        flop_clock = set()
        for chain in frame.chains:
            for member in chain["members"]:
                both(member, "CLK", 0, "chain_clock")
                flop_clock.add(frame.resolve(netlist.instances[member][1]["CLK"][0]))
        feeds_flop = set()
        pending = list(flop_clock)
        while pending:
            net = pending.pop()
            if net in feeds_flop:
                continue
            feeds_flop.add(net)
            kind, source, pin = drivers.driver.get(net, (None, None, None))
            if kind == "cell":
                cell_name, pins = netlist.instances[source]
                input_pin = "CLK" if "GCLK" in pins else "A"
                pending.append(frame.resolve(pins[input_pin][0]))
        for net in feeds_flop:
            kind, source, pin = drivers.driver.get(net, (None, None, None))
            if kind == "port":
                both(None, source, 0, "chain_clock")
            elif kind == "cell":
                cell_name, pins = netlist.instances[source]
                for clock_pin in ("CLK", "GCLK") if "GCLK" in pins else ("A", pin):
                    both(source, clock_pin, 0, "chain_clock")
            for reader, pin, index in self.net_readers.get(net, []):
                if reader is None or reader in self.unused:
                    continue
                reader_cell = frame.cells.get(netlist.instances[reader][0])
                if reader_cell is not None and reader_cell.kind in ("scan_flop", "clock_gate") and pin in ("CLK",):
                    if reader_cell.kind == "clock_gate" or reader in frame.chained:
                        both(reader, pin, 0, "chain_clock")
        for port in CLOCKS:
            if port in netlist.ports:
                both(None, port, 0, "chain_clock")

        # Scan enable: SCE stuck at 0 on every chained flop and gate, and the stems that drive only it
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = frame.cells.get(cell_name)
            if instance in self.unused or cell is None:
                continue
            if (cell.kind == "scan_flop" and instance in frame.chained) or cell.kind == "clock_gate":
                mark(instance, "SCE", 0, 0, "chain_scan_enable")
        if "scan_en" in netlist.ports:
            pending = [(frame.resolve("scan_en"), 0)]
            while pending:
                net, inverted = pending.pop()
                kind, source, pin = drivers.driver.get(net, (None, None, None))
                stuck = inverted
                if kind == "port":
                    mark(None, source, 0, 0, "chain_scan_enable")
                elif kind == "cell":
                    mark(source, pin, 0, stuck, "chain_scan_enable")
                for reader, pin, index in self.net_readers.get(net, []):
                    if reader is None:
                        continue
                    cell_name, pins = netlist.instances[reader]
                    if BUFFER.match(cell_name) or INVERTER.match(cell_name):
                        mark(reader, "A", 0, stuck, "chain_scan_enable")
                        step = 1 if INVERTER.match(cell_name) else 0
                        pending.append((frame.resolve(pins[frame.cells[cell_name].output][0]), inverted ^ step))

        # Clock branches that reach only bank clock pins are seen at no strobe
        for fault in self.faults:
            if fault.location[0] in ("bank_clock", "clock") and fault.preset is None:
                fault.preset = "AU"
                fault.cause = "bank_input"

    # Collapsing

    def _collapse(self):
        count = len(self.faults)
        parent = list(range(count))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        netlist = self.netlist
        frame = self.frame
        drivers = frame.drivers

        # Fanout-free nets: driver stem and its single reader
        for net, readers in self.net_readers.items():
            kind, source, pin = drivers.driver.get(net, (None, None, None))
            if kind == "port":
                stem = (None, source, 0)
            elif kind == "cell":
                stem = (source, pin, 0)
            else:
                continue
            logical = [reader for reader in readers
                       if reader[0] is None or frame.cells.get(netlist.instances[reader[0]][0]) is None
                       or frame.cells[netlist.instances[reader[0]][0]].kind != "diode"]
            if len(logical) != 1:
                continue
            reader, reader_pin, reader_index = logical[0]
            if (stem[0] in self.unused) != (reader in self.unused):
                continue
            for stuck in (0, 1):
                union(self.index[stem + (stuck,)], self.index[(reader, reader_pin, reader_index, stuck)])

        # Input held at a controlling value equals the output stuck at the value it forces
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = frame.cells.get(cell_name)
            if cell is None or cell.kind != "logic" or not pins.get(cell.output):
                continue
            for position, pin in enumerate(cell.inputs):
                for stuck in (0, 1):
                    forced = cell.function.forced(position, stuck)
                    if forced is not None:
                        union(self.index[(instance, pin, 0, stuck)], self.index[(instance, cell.output, 0, forced)])

        members = defaultdict(list)
        for item in range(count):
            members[find(item)].append(item)
        self.groups = []
        for root in sorted(members):
            items = members[root]
            faults = [self.faults[item] for item in items]
            presets = [fault.preset for fault in faults]
            if "DI" in presets:
                preset = "DI"
            elif "TI" in presets:
                preset = "TI"
            elif all(value == "UU" for value in presets):
                preset = "UU"
            elif "AU" in presets:
                preset = "AU"
            else:
                preset = None
            if preset is not None:
                chosen = next(item for item in items if self.faults[item].preset == preset)
            else:
                stems = [item for item in items if self.faults[item].location[0] == "stem"]
                chosen = stems[0] if stems else items[0]
                if self.faults[chosen].location[0] not in ("stem", "branch"):
                    raise ValueError(f"fault group of {self.faults[chosen].site} has no place in the frame")
            group = len(self.groups)
            for item in items:
                self.faults[item].group = group
            self.groups.append({
                "representative": chosen, "weight": len(items), "class": preset,
                "cause": self.faults[chosen].cause if preset else None, "pattern": None,
            })
