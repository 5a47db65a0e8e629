"""Capture frame of a full-scan netlist: the logic between scan cells under the test protocol."""

import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

from gate_netlist import Drivers  # noqa: E402
from scan_shift import trace_back, trace_chains  # noqa: E402

import liberty  # noqa: E402

CLOCKS = ("clk", "axi_clk")
SPARE = re.compile(r"spare_")
CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}

# Port order of the test protocol
PORT_ORDER = [
    "clk", "rst_n", "axi_clk", "axi_rst_n", "rfft_valid", "rfft_data", "rfft_chan", "rfft_bin", "rfft_chirp",
    "dop_req_valid", "dop_req_addr", "s_axi_awvalid", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wdata",
    "s_axi_wstrb", "s_axi_bready", "s_axi_arvalid", "s_axi_araddr", "s_axi_rready", "pwr_down_req",
    "scan_mode", "scan_en", "scan_in", "rfft_ready", "dop_req_ready", "dop_rsp_valid", "dop_rsp_data",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
    "s_axi_rdata", "s_axi_rresp", "pwr_down_ack", "scan_out",
]

# Node kinds
INPUT, CONSTANT, UNKNOWN, LOGIC = range(4)


class FrameError(ValueError):
    pass


def port_bits(netlist, port):
    """Bits of a port from bit 0 up, as the STIL lists them."""
    bits = netlist.port_bits(port)
    if port in netlist.vectors:
        high, low = netlist.vectors[port]
        if high > low:
            bits = bits[::-1]
    return bits


def ordered_ports(netlist):
    order = [port for port in PORT_ORDER if port in netlist.ports]
    order += [port for port in netlist.ports if port not in order]
    return order


class Frame:
    def __init__(self, netlist, library, cells):
        self.netlist = netlist
        self.cells = cells
        self.kind = []
        self.function = []
        self.inputs = []
        self.name = []
        self.value = []
        self.role = {}
        self.location = {}
        self.observed = {}
        self.bank_inputs = []
        self.errors = []

        self.library = library
        self.drivers = Drivers(netlist, library)
        self.alias = {left: right for left, right in netlist.assigns}
        self._chains(library)
        self._clock_network()
        self._build()
        self._levelize()

    # Nodes

    def add(self, kind, name, function=None, inputs=(), value=None):
        self.kind.append(kind)
        self.function.append(function)
        self.inputs.append(list(inputs))
        self.name.append(name)
        self.value.append(value)
        return len(self.kind) - 1

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    # Chains

    def _chains(self, library):
        chains, errors = trace_chains(self.netlist, library)
        if errors:
            raise FrameError("scan chains do not trace: " + "; ".join(errors))
        self.chains = []
        for index, (members, inverted) in enumerate(chains):
            steps = []
            for member in members:
                _, _, step = trace_back(self.netlist, self.drivers, self.netlist.instances[member][1]["SCD"][0], {})
                steps.append(int(step))
            parity = 0
            for step in steps:
                parity ^= step
            self.chains.append({
                "members": members, "steps": steps, "inverted": int(inverted),
                "out_inverted": int(inverted) ^ parity,
                "clock": "axi_clk" if index == 0 else "clk",
                "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
            })
        self.chained = {member for chain in self.chains for member in chain["members"]}
        self.length = max(len(chain["members"]) for chain in self.chains)

    # Clock network

    def _clock_network(self):
        """Clock nets from the clock ports through buffers, inverters and gates to the flops and banks."""
        self.clock_nets = set()
        self.clock_cells = set()
        self.gate_parent = {}
        self.flop_gate = {}
        pending = [(port, None) for port in CLOCKS if port in self.netlist.ports]
        readers = self.readers()
        while pending:
            net, gate = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for instance, pin, _ in readers.get(net, []):
                if instance is None:
                    raise FrameError(f"clock net {net} reaches output port {pin}")
                cell_name, pins = self.netlist.instances[instance]
                cell = self.cells.get(cell_name)
                if cell is None:
                    if pin in CLOCK_PINS:
                        continue
                    raise FrameError(f"clock net {net} reaches {instance}/{pin}")
                if cell.kind == "diode":
                    continue
                if cell.kind == "scan_flop" and pin == "CLK":
                    self.flop_gate[instance] = gate
                elif cell.kind == "clock_gate" and pin == "CLK":
                    self.gate_parent[instance] = gate
                    pending.append((self.resolve(pins["GCLK"][0]), instance))
                elif cell.kind == "logic" and len(cell.inputs) == 1:
                    self.clock_cells.add(instance)
                    pending.append((self.resolve(pins[cell.output][0]), gate))
                else:
                    raise FrameError(f"clock net {net} reaches data pin {instance}/{pin}")

    def readers(self):
        found = defaultdict(list)
        for net, loads in self.drivers.loads.items():
            for instance, pin, index in loads:
                if instance is None:
                    continue
                cell_name, pins = self.netlist.instances[instance]
                if cell_name not in self.cells:
                    index = len(pins[pin]) - 1 - index
                found[self.resolve(net)].append((instance, pin, index))
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                for net in self.netlist.port_bits(port):
                    found[self.resolve(net)].append((None, net, 0))
        return found

    # Frame

    def _build(self):
        netlist = self.netlist
        driver_node = {}
        pending = []
        self.constant_nodes = {}
        self.sources = []

        def constant(bit):
            if bit not in self.constant_nodes:
                self.constant_nodes[bit] = self.add(CONSTANT, f"1'b{bit}", value=bit)
            return self.constant_nodes[bit]

        # Ports
        self.port_nodes = {}
        for port in ordered_ports(netlist):
            if netlist.ports[port] != "input":
                continue
            for bit in port_bits(netlist, port):
                if port in CLOCKS:
                    self.location[("port", bit)] = ("clock",)
                    continue
                if port == "scan_mode":
                    node = self.add(CONSTANT, bit, value=1)
                    self.role[node] = "scan_mode"
                elif port == "scan_en":
                    node = self.add(CONSTANT, bit, value=0)
                    self.role[node] = "scan_en"
                else:
                    node = self.add(INPUT, bit)
                    self.sources.append(node)
                self.port_nodes[bit] = node
                driver_node[bit] = node
                self.location[("port", bit)] = ("stem", node)

        # Cells
        self.flop_nodes = {}
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                self._bank(instance, cell_name, pins, driver_node, pending)
                continue
            if cell.kind in ("filler", "diode"):
                continue
            if cell.kind == "tie":
                node = self.add(CONSTANT, instance, value=cell.tie)
                self.location[(instance, cell.output, 0)] = ("stem", node)
                for net in pins.get(cell.output, []):
                    driver_node[self.resolve(net)] = node
            elif cell.kind == "logic":
                if instance in self.clock_cells:
                    for pin in list(cell.inputs) + [cell.output]:
                        self.location[(instance, pin, 0)] = ("clock",)
                    continue
                node = self.add(LOGIC, instance, cell.function)
                pending.append((node, [pins[pin][0] if pins.get(pin) else None for pin in cell.inputs]))
                for index, pin in enumerate(cell.inputs):
                    self.location[(instance, pin, 0)] = ("branch", node, index)
                self.location[(instance, cell.output, 0)] = ("stem", node)
                if pins.get(cell.output):
                    driver_node[self.resolve(pins[cell.output][0])] = node
            elif cell.kind == "scan_flop":
                self._flop(instance, pins, driver_node, pending)
            elif cell.kind == "clock_gate":
                node = self.add(LOGIC, instance + "/latch", liberty.OR2)
                pending.append((node, [pins["GATE"][0], pins["SCE"][0]]))
                self.location[(instance, "GATE", 0)] = ("branch", node, 0)
                self.location[(instance, "SCE", 0)] = ("branch", node, 1)
                self.location[(instance, "CLK", 0)] = ("clock",)
                self.location[(instance, "GCLK", 0)] = ("clock",)
                self.flop_nodes[instance] = {"latch": node}

        # Output ports
        for port in ordered_ports(netlist):
            if netlist.ports[port] != "output":
                continue
            for bit in port_bits(netlist, port):
                node = self.add(LOGIC, bit, liberty.BUFFER)
                pending.append((node, [bit]))
                self.observed[node] = ("po", bit)
                self.location[("port", bit)] = ("stem", node)
        self.output_nodes = [node for node, (kind, _) in self.observed.items() if kind == "po"]

        # Gate enables, outermost first
        self.open_node = {}

        def opened(gate):
            if gate is None:
                return None
            if gate not in self.open_node:
                latch = self.flop_nodes[gate]["latch"]
                parent = opened(self.gate_parent.get(gate))
                if parent is None:
                    self.open_node[gate] = latch
                else:
                    self.open_node[gate] = self.add(LOGIC, gate + "/open", liberty.AND2, [latch, parent])
            return self.open_node[gate]

        # Next state of every chained flop
        for chain in self.chains:
            for member in chain["members"]:
                nodes = self.flop_nodes[member]
                if member not in self.flop_gate:
                    raise FrameError(f"{member} is clocked from no clock port")
                gate = opened(self.flop_gate[member])
                held = nodes["capture"]
                if gate is not None:
                    held = self.add(LOGIC, member + "/held", liberty.MUX2, [nodes["loaded"], nodes["capture"], gate])
                node = self.add(LOGIC, member + "/next", liberty.AND2, [nodes["reset"], held])
                self.observed[node] = ("flop", member)

        # Connect
        floating = {}
        for node, nets in pending:
            resolved = []
            for net in nets:
                if net is None:
                    self.errors.append(f"{self.name[node]} has an unconnected input")
                    resolved.append(constant(0))
                    continue
                net = self.resolve(net)
                if net in self.clock_nets:
                    raise FrameError(f"{self.name[node]} reads clock net {net}")
                if net in driver_node:
                    resolved.append(driver_node[net])
                elif re.fullmatch(r"\d+'b[01]", net):
                    resolved.append(constant(int(net[-1])))
                else:
                    if net not in floating:
                        floating[net] = self.add(UNKNOWN, net)
                        self.role[floating[net]] = "floating"
                    resolved.append(floating[net])
            self.inputs[node] = resolved + self.inputs[node][len(resolved):]
        self.floating = sorted(floating)
        self.free_inputs = [node for node in self.sources]
        self.pseudo_inputs = [self.flop_nodes[member]["loaded"] for chain in self.chains for member in chain["members"]]
        self.pattern_inputs = self.free_inputs + self.pseudo_inputs

    def _flop(self, instance, pins, driver_node, pending):
        chained = instance in self.chained
        if chained:
            loaded = self.add(INPUT, instance + "/loaded")
        else:
            loaded = self.add(UNKNOWN, instance + "/loaded")
            self.role[loaded] = "spare_flop"
        reset = self.add(LOGIC, instance + "/RESET_B", liberty.BUFFER)
        pending.append((reset, [pins["RESET_B"][0] if pins.get("RESET_B") else None]))
        output = self.add(LOGIC, instance + "/Q", liberty.AND2, [loaded, reset])
        if pins.get("Q"):
            driver_node[self.resolve(pins["Q"][0])] = output
        nodes = {"loaded": loaded, "reset": reset, "q": output}
        self.location[(instance, "Q", 0)] = ("stem", output)
        self.location[(instance, "RESET_B", 0)] = ("stem", reset)
        self.location[(instance, "CLK", 0)] = ("clock",)
        if chained:
            capture = self.add(LOGIC, instance + "/capture", liberty.MUX2)
            pending.append((capture, [pins["D"][0], pins["SCD"][0], pins["SCE"][0]]))
            nodes["capture"] = capture
            for index, pin in enumerate(("D", "SCD", "SCE")):
                self.location[(instance, pin, 0)] = ("branch", capture, index)
        self.flop_nodes[instance] = nodes

    def _bank(self, instance, cell_name, pins, driver_node, pending):
        directions = self.library.directions.get(cell_name)
        if not directions:
            raise FrameError(f"cell {cell_name} of {instance} is in neither the Liberty nor the LEF")
        for pin, nets in pins.items():
            direction = directions.get(pin)
            for index, net in enumerate(reversed(nets)):
                # Bus pins are listed MSB first in the connection
                if direction == "OUTPUT":
                    node = self.add(UNKNOWN, f"{instance}/{pin}[{index}]")
                    self.role[node] = "bank"
                    driver_node[self.resolve(net)] = node
                    self.location[(instance, pin, index)] = ("stem", node)
                elif direction == "INPUT":
                    if pin in CLOCK_PINS:
                        self.location[(instance, pin, index)] = ("bank_clock",)
                        continue
                    node = self.add(LOGIC, f"{instance}/{pin}[{index}]", liberty.BUFFER)
                    pending.append((node, [net]))
                    self.bank_inputs.append(node)
                    self.location[(instance, pin, index)] = ("stem", node)
                else:
                    raise FrameError(f"{instance}/{pin}: pin of direction {direction} cannot be modelled")

    # Order

    def _levelize(self):
        count = len(self.kind)
        self.fanout = [[] for _ in range(count)]
        waiting = [0] * count
        for node in range(count):
            for source in self.inputs[node]:
                self.fanout[source].append(node)
            waiting[node] = len(self.inputs[node])
        self.level = [0] * count
        ready = [node for node in range(count) if waiting[node] == 0]
        self.order = []
        while ready:
            node = ready.pop()
            self.order.append(node)
            for reader in self.fanout[node]:
                self.level[reader] = max(self.level[reader], self.level[node] + 1)
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(self.order) != count:
            looped = [self.name[node] for node in range(count) if waiting[node]][:5]
            raise FrameError(f"the capture frame has a combinational loop through {looped}")
        self.order.sort(key=lambda node: self.level[node])
        self.logic_order = [node for node in self.order if self.kind[node] == LOGIC]

        # Reach of each node: protocol observation, bank inputs
        self.reaches_output = [False] * count
        self.reaches_bank = [False] * count
        bank_inputs = set(self.bank_inputs)
        for node in reversed(self.order):
            if node in self.observed:
                self.reaches_output[node] = True
            if node in bank_inputs:
                self.reaches_bank[node] = True
            for reader in self.fanout[node]:
                self.reaches_output[node] |= self.reaches_output[reader]
                self.reaches_bank[node] |= self.reaches_bank[reader]


