#!/usr/bin/env python3
"""Holds a placed DEF of gyantse_rcw to its floorplan, power domain and scan rules."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MAX_CHAIN = 600
TARGET_UTILIZATION = 50.0
OUTLINE_TOLERANCE = 1.0
PLACED_CEILING = 60.0
MIN_CENTER_GAP = 150.0
# "About 5:1", read as within 10%
ASPECT_RANGE = (4.5, 5.5)
FILL_CELL = re.compile(r"sg13g2_(fill|decap)_\d+$")
DIODE_CELL = "sg13g2_antennanp"

PIN_EDGES = [
    (r"clk|rst_n|rfft_.*", "north"),
    (r"dop_.*", "south"),
    (r"axi_clk|axi_rst_n|s_axi_.*|pwr_.*|scan_.*", "west"),
]


def settings(path):
    """Numeric settings of the floorplan script (set NAME VALUE)."""
    values = {}
    for match in re.finditer(r"^set (\w+) ([-\d.]+)\s*$", path.read_text(), re.M):
        values[match.group(1)] = float(match.group(2))
    return values


def routing_layers(path):
    match = re.search(r"set_routing_layers -signal (\w+)-(\w+)", path.read_text())
    return match.groups() if match else None


def read_lef(paths):
    """Sizes of cells and the direction of their pins."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return sizes, directions


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def entries(body):
    return [entry.strip() for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]]


def read_def(path):
    text = Path(path).read_text()
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    design["components"] = {}
    for entry in entries(section(text, "COMPONENTS")):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][words[0]] = (words[1], place and (int(place.group(1)), int(place.group(2)), place.group(3)))
    design["pins"] = {}
    for entry in entries(section(text, "PINS")):
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        design["pins"][name] = (layer and layer.group(1), place and (int(place.group(1)), int(place.group(2))),
                                special, direction and direction.group(1))
    design["nets"] = {}
    design["routed_layers"] = set()
    for entry in entries(section(text, "NETS")):
        name = entry.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    design["supply"] = {}
    for entry in entries(section(text, "SPECIALNETS")):
        name = entry.split()[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            if inst != "PIN":
                design["supply"][(inst, pin)] = name
    design["regions"] = {}
    for entry in entries(section(text, "REGIONS")):
        points = [int(v) for v in re.findall(r"-?\d+", entry.split("+")[0])]
        design["regions"][entry.split()[0]] = [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]
    design["groups"] = {}
    for entry in entries(section(text, "GROUPS")):
        words = entry.split("+")[0].split()
        for inst in words[1:]:
            design["groups"][inst] = words[0]
    return design


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bbox(design, sizes, inst):
    master, place = design["components"][inst]
    width, height = sizes[master]
    dbu = design["dbu"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + round(width * dbu), place[1] + round(height * dbu))


class Netlist:
    """Drivers and loads of every net, by pin direction."""

    def __init__(self, design, directions):
        self.design = design
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    is_output = design["pins"][pin][3] == "INPUT"
                else:
                    master = design["components"][inst][0]
                    is_output = directions[master].get(pin) == "OUTPUT"
                if is_output:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def outputs(self, inst, directions):
        master = self.design["components"][inst][0]
        return [self.net_of.get((inst, pin)) for pin, kind in directions[master].items()
                if kind == "OUTPUT" and (inst, pin) in self.net_of]


def owner(inst):
    if re.match(r"u_(ao|iso)[./]", inst):
        return "PD_AO"
    if re.match(r"u_cube[./]", inst):
        return "PD_CUBE"
    spare = re.match(r"spare_(ao|cube)_", inst)
    if spare:
        return "PD_AO" if spare.group(1) == "ao" else "PD_CUBE"
    return None


def is_clamp_data(design, inst, pin):
    return (re.match(r"u_iso[./]|spare_ao_", inst) and pin == "A"
            and re.match(r"sg13g2_(and|or)2_1$", design["components"][inst][0]))


def expected_domains(design, netlist, directions):
    """The rule of the plan: a cell is always-on when its output reaches an
    always-on input that is not a clamp's data input, or an output port."""
    memo = {}

    def reaches(inst):
        if inst in memo:
            return memo[inst]
        memo[inst] = False
        for net in netlist.outputs(inst, directions):
            for load, pin in netlist.loads.get(net, []):
                if load == "PIN":
                    memo[inst] = True
                elif owner(load) == "PD_AO" and not is_clamp_data(design, load, pin):
                    memo[inst] = True
                elif owner(load) is None and reaches(load):
                    memo[inst] = True
                if memo[inst]:
                    return True
        return False

    sys.setrecursionlimit(100000)
    result = {}
    diodes = []
    for inst, (master, _) in design["components"].items():
        if master == MACRO:
            continue
        if FILL_CELL.match(master):
            # Fill drives nothing and takes the domain of its row
            result[inst] = design["groups"].get(inst)
        elif master == DIODE_CELL:
            diodes.append(inst)
        else:
            result[inst] = owner(inst) or ("PD_AO" if reaches(inst) else "PD_CUBE")

    # A diode ties its net to the supply of its row, so it takes the domain of the net's driver
    for inst in diodes:
        net = netlist.net_of.get((inst, "A"))
        driver = netlist.driver.get(net)
        if driver is None:
            result[inst] = None
        elif driver[0] == "PIN":
            result[inst] = "PD_AO"
        else:
            result[inst] = result.get(driver[0])
    return result


def clock_port(netlist, design, directions, inst):
    """The port that a flop's clock pin traces back to, through gates and buffers."""
    pin = "CLK"
    for _ in range(64):
        driver = netlist.driver.get(netlist.net_of.get((inst, pin)))
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        inst = driver[0]
        pins = directions[design["components"][inst][0]]
        pin = "CLK" if "CLK" in pins else next(p for p, kind in pins.items() if kind == "INPUT")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"))
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--def", dest="def_option")
    parser.add_argument("--limits", help="the specification's limits; its routing top_layer bounds signal layers")
    parser.add_argument("--flow", default=str(Path(__file__).parent))
    parser.add_argument("--lef", nargs="+",
                        default=[str(platform / "lef/sg13g2_stdcell.lef"), str(platform / f"lef/{MACRO}.lef")])
    args = parser.parse_args()
    args.def_file = args.def_file or args.def_option
    if args.def_file is None:
        parser.error("a DEF is needed")
    if args.limits:
        top = tomllib.loads(Path(args.limits).read_text())["routing"]["top_layer"]
        del SIGNAL_LAYERS[SIGNAL_LAYERS.index(top) + 1:]

    faults = []
    flow = Path(args.flow)
    plan = settings(flow / "floorplan.tcl")
    sizes, directions = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    die = design["die"]
    core = (round(plan["margin_x"] * dbu), round(plan["margin_y"] * dbu),
            die[2] - round(plan["margin_x"] * dbu), die[3] - round(plan["margin_y"] * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu**2

    # Utilization
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in components.values() if m == MACRO)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in components.values()
                    if m != MACRO and not re.match(r"sg13g2_(fill|decap)", m))
    outline = 100 * (macro_area + plan["cell_area"]) / core_area
    placed = 100 * (macro_area + cell_area) / core_area
    print(f"utilization: outline {outline:.1f}% (target {TARGET_UTILIZATION}%), placed {placed:.1f}%")
    if abs(outline - TARGET_UTILIZATION) > OUTLINE_TOLERANCE:
        faults.append(f"outline utilization {outline:.1f}% is off the {TARGET_UTILIZATION}% target")
    if placed > PLACED_CEILING:
        faults.append(f"placed utilization {placed:.1f}% is over {PLACED_CEILING}%")

    # Outline of about 5:1, long axis east to west
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    print(f"outline: {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, aspect {aspect:.2f}:1")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        faults.append(f"aspect ratio {aspect:.2f}:1 is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

    # Banks: row, orientation, order, center gap, keep-outs
    halo = round(plan["bank_halo"] * dbu)
    always_on = design["regions"].get("PD_AO", [])
    banks = {}
    for inst, (master, place) in components.items():
        if master != MACRO:
            continue
        match = re.search(r"_g(\d+)_s(\d+)", inst)
        banks[inst] = (int(match.group(1)), int(match.group(2)), bbox(design, sizes, inst), place[2])
    if len(banks) != 12:
        faults.append(f"{len(banks)} banks found, 12 expected")
    middle_y = (core[1] + core[3]) / 2
    for inst, (group, slice_index, box, orient) in banks.items():
        north = group < 2
        if (box[1] > middle_y) != north:
            faults.append(f"{inst}: group {group} is in the wrong row")
        if orient != ("N" if north else "FS"):
            faults.append(f"{inst}: orientation {orient}, pins must face the center band")
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if not inside(box, core):
            faults.append(f"{inst}: outside the core")
        for region_box in always_on:
            if overlaps(grown, region_box):
                faults.append(f"{inst}: its halo overlaps PD_AO at {region_box}")
        for other, (_, _, other_box, _) in banks.items():
            if other != inst and overlaps(grown, other_box):
                faults.append(f"{inst}: its halo overlaps {other}")
    for row_groups in ((0, 1), (2, 3)):
        west = [b for b in banks.values() if b[0] == row_groups[0]]
        east = [b for b in banks.values() if b[0] == row_groups[1]]
        if not west or not east:
            continue
        gap = (min(b[2][0] for b in east) - max(b[2][2] for b in west)) / dbu
        if gap < MIN_CENTER_GAP:
            faults.append(f"groups {row_groups}: center gap {gap:.1f} um under {MIN_CENTER_GAP}")
        if max(b[2][2] for b in west) > min(b[2][0] for b in east):
            faults.append(f"group {row_groups[0]} is not west of group {row_groups[1]}")
        for members, center_side in ((west, 1), (east, -1)):
            order = sorted(members, key=lambda b: -center_side * b[2][0])
            if [b[1] for b in order] != [0, 1, 2]:
                faults.append(f"group {members[0][0]}: slices {[b[1] for b in order]} from the gap outward")

    # Pins
    for name, (layer, place, special, _) in design["pins"].items():
        if special or place is None:
            continue
        base = name.split("[")[0]
        x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        for pattern, wanted in PIN_EDGES:
            if re.fullmatch(pattern, base):
                if edge != wanted:
                    faults.append(f"pin {name} on the {edge} edge, wanted {wanted}")
                break
        else:
            faults.append(f"pin {name} has no edge rule")
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pin {name} on {layer}, above {SIGNAL_LAYERS[-1]}")

    # Signal layers
    for layer in design["routed_layers"]:
        if layer not in SIGNAL_LAYERS:
            faults.append(f"signal wiring on {layer}")
    layers = routing_layers(flow / "place.tcl")
    if layers is None or layers[1] not in SIGNAL_LAYERS:
        faults.append(f"routing layers in the flow: {layers}")

    # Domains: place, supply and the connectivity rule
    netlist = Netlist(design, directions)
    expected = expected_domains(design, netlist, directions)
    supply_net = {"PD_AO": "VDD_AO", "PD_CUBE": "VDD_CUBE"}

    def supply(inst, pin):
        return design["supply"].get((inst, pin), design["supply"].get(("*", pin)))

    for inst, domain in expected.items():
        master, place = components[inst]
        group = design["groups"].get(inst)
        if group != domain:
            faults.append(f"{inst}: in {group}, the rule gives {domain}")
            continue
        box = bbox(design, sizes, inst)
        if not any(inside(box, region_box) for region_box in design["regions"][group]):
            faults.append(f"{inst}: placed outside {group}")
        if supply(inst, "VDD") != supply_net[domain]:
            faults.append(f"{inst}: VDD on {supply(inst, 'VDD')}, {domain} needs {supply_net[domain]}")
        if supply(inst, "VSS") != "VSS":
            faults.append(f"{inst}: VSS not on VSS")

    # Scan chains, traced from each scan_in port through buffers and delay cells
    def next_flops(net, depth=0):
        found = []
        for inst, pin in netlist.loads.get(net, []):
            if inst == "PIN":
                continue
            if pin == "SCD":
                found.append(inst)
                continue
            pins = directions[components[inst][0]]
            kinds = sorted(pins.values())
            if depth < 16 and kinds.count("INPUT") == 1 and kinds.count("OUTPUT") == 1:
                found += next_flops(netlist.outputs(inst, directions)[0], depth + 1)
        return found

    # Spare flops stand off the chains, with their scan inputs tied
    scan_flops = {inst for inst, (master, _) in components.items()
                  if master.startswith("sg13g2_sdf") and not inst.startswith("spare_")}
    stitched = set()
    chain = 0
    while f"scan_in[{chain}]" in design["pins"]:
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        while net is not None:
            following = next_flops(net)
            if len(following) != 1:
                if len(following) > 1:
                    faults.append(f"chain {chain}: forks after {len(flops)} flops")
                break
            flops.append(following[0])
            net = netlist.net_of.get((following[0], "Q"))
        stitched.update(flops)
        domains = {design["groups"].get(f) for f in flops}
        clocks = {clock_port(netlist, design, directions, f) for f in flops}
        print(f"chain {chain}: {len(flops)} flops, {sorted(map(str, domains))}, {sorted(map(str, clocks))}")
        if not flops:
            faults.append(f"chain {chain}: empty")
        if len(flops) > MAX_CHAIN:
            faults.append(f"chain {chain}: {len(flops)} flops, over {MAX_CHAIN}")
        if len(domains) > 1:
            faults.append(f"chain {chain}: crosses domains {sorted(map(str, domains))}")
        if len(clocks) > 1:
            faults.append(f"chain {chain}: crosses clocks {sorted(map(str, clocks))}")
        if flops and "first_stage" in flops[-1]:
            faults.append(f"chain {chain}: ends on a synchronizer's first stage")
        chain += 1
    if scan_flops - stitched:
        faults.append(f"{len(scan_flops - stitched)} scan flops in no chain")

    for fault in faults[:200]:
        print("FAIL:", fault)
    if len(faults) > 200:
        print(f"FAIL: {len(faults) - 200} more")
    print("floorplan check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
