#!/usr/bin/env python3
"""Park, power-off with VDD_CUBE unknown, and wake of a gyantse_rcw netlist, with a block compressed after it."""

import argparse
import re
import sys
from pathlib import Path

from gate_netlist import KIT, Drivers, Library, Netlist, read_supplies, reference, simulate

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
MEMORY_MODEL = "i_SRAM_1P_behavioral_bm_bist"


def stateful_cells():
    """Cells whose kit model keeps state in a primitive with a notifier input."""
    cells = set()
    for match in re.finditer(r"^module (\w+)\b(.*?)^endmodule", CELL_MODELS.read_text(), re.M | re.S):
        if re.search(r"\breg notifier\b", match.group(2)):
            cells.add(match.group(1))
    return cells


def latch_nets():
    """Output net of the latch primitive inside each clock gate cell of the kit's models."""
    nets = {}
    for match in re.finditer(r"^module (\w+)\b(.*?)^endmodule", CELL_MODELS.read_text(), re.M | re.S):
        latch = re.search(r"^\s*ihp_latch\s*\(\s*(\w+)\s*,", match.group(2), re.M)
        if latch and "GATE" in match.group(2) and "GCLK" in match.group(2):
            nets[match.group(1)] = latch.group(1)
    return nets


def packed(name, nets):
    body = ",\n    ".join(f"dut.{reference(net)}" for net in nets)
    return f"  wire [{len(nets) - 1}:0] {name} = {{\n    {body}}};\n"


def names(name, items):
    body = ",\n    ".join(f'"{item}"' for item in items)
    return f"  localparam string {name} [{len(items)}] = '{{\n    {body}}};\n"


def write_lists(path, netlist, library, supply, sources):
    drivers = Drivers(netlist, library)
    stateful = stateful_cells()

    cube = [name for name in sorted(netlist.instances) if supply.get(name) == "VDD_CUBE"]
    always_on = [name for name in sorted(netlist.instances) if supply.get(name) == "VDD_AO"]
    other = [name for name, (cell, _) in netlist.instances.items()
             if library.outputs(cell) and supply.get(name) not in ("VDD_CUBE", "VDD_AO")]
    if other:
        raise ValueError(f"power_cycle: {len(other)} instances on neither VDD_CUBE nor VDD_AO (first {other[0]})")

    cube = [name for name in cube if library.outputs(netlist.instances[name][0])]
    cube_nets = []
    for name in cube:
        cell, pins = netlist.instances[name]
        for pin in library.outputs(cell):
            cube_nets += [net for net in pins.get(pin, []) if "'" not in net]
    cube_driven = set(cube_nets)

    # An always-on cell with an input from VDD_CUBE must be a clamp
    clamps = []
    for name in always_on:
        cell, pins = netlist.instances[name]
        outputs = library.outputs(cell)
        if any(net in cube_driven for pin, bits in pins.items() if pin not in outputs for net in bits):
            clamps += [(name, net) for pin in outputs for net in pins.get(pin, [])]

    # Outputs left open (spare flops) have nothing to watch
    registers = []
    for name in always_on:
        cell, pins = netlist.instances[name]
        if cell in stateful and "CLK" in pins and "GATE" not in pins:
            registers += [(name, net) for pin in library.outputs(cell) for net in pins.get(pin, [])]

    # A change on the notifier input of a kit cell's state primitive makes it unknown, as after a
    # timing violation, so toggling it clears a flop or latch as a power-off would. The banks'
    # functional model keeps its array and read register in plain variables.
    cube_registers = []
    memories = []
    scramble = []
    latches = []
    gate_cells = latch_nets()
    for name in cube:
        cell, pins = netlist.instances[name]
        if cell in gate_cells:
            latches.append(f"dut.{reference(name)}.{gate_cells[cell]}")
        if cell in stateful:
            scramble.append(f"    dut.{reference(name)}.notifier = dut.{reference(name)}.notifier !== 1'b1;\n")
            if "GATE" not in pins:
                cube_registers += [(name, net) for pin in library.outputs(cell) for net in pins.get(pin, [])]
        elif cell.startswith("RM_IHPSG13_"):
            rows = int(re.search(r"_(\d+)x\d+_", cell).group(1))
            memory = f"dut.{reference(name)}.{MEMORY_MODEL}"
            memories.append(name)
            scramble.append(f"    for (int row = 0; row < {rows}; row++) {memory}.memory[row] = 'x;\n"
                            f"    {memory}.dr_r = 'x;\n")
        elif any(pin in pins for pin in ("CLK", "GATE")):
            raise ValueError(f"power_cycle: no way to clear the state of {name} ({cell})")

    if not clamps or not registers or not cube_registers:
        raise ValueError("power_cycle: no clamps, always-on registers or PD_CUBE registers found")
    if any(cell.startswith("sg13g2_slgcp") and cell not in gate_cells for cell, _ in netlist.instances.values()):
        raise ValueError("power_cycle: a clock gate cell whose latch was not found in the kit's models")

    text = [f"// Written by tests/power_cycle.py from {sources[0].name} and the supplies in {sources[1].name}\n"]
    text.append(f"  localparam string CASES = \"{ROOT / 'tests' / 'cases'}\";\n")
    text.append(f"  localparam int CUBE_INSTANCES = {len(cube)};\n")
    text.append(f"  localparam int CUBE_NETS = {len(cube_nets)};\n")
    text.append(f"  localparam int MEMORIES = {len(memories)};\n")
    text.append(f"  localparam int CUBE_LATCHES = {len(latches)};\n\n")

    text.append("  // Every output of every instance on VDD_CUBE\n  task automatic force_cube();\n")
    text += [f"    force dut.{reference(net)} = 1'bx;\n" for net in cube_nets]
    text.append("  endtask\n\n  task automatic release_cube();\n")
    text += [f"    release dut.{reference(net)};\n" for net in cube_nets]
    text.append("  endtask\n\n")

    text.append("  // State of every flop, latch and bank on VDD_CUBE to unknown\n  task automatic scramble_cube();\n")
    text += scramble
    text.append("  endtask\n\n")

    # The latch inside each clock gate on VDD_CUBE, unknown while off and open for the reset reference
    for task, value in (("unknown", "1'bx"), ("open", "1'b1")):
        text.append(f"  task automatic force_latches_{task}();\n")
        text += [f"    force {net} = {value};\n" for net in latches]
        text.append("  endtask\n\n")
    text.append("  task automatic release_latches();\n")
    text += [f"    release {net};\n" for net in latches]
    text.append("  endtask\n\n")
    if latches:
        text.append(f"  wire [{len(latches) - 1}:0] latch_state = {{\n    " + ",\n    ".join(latches) + "};\n")
    else:
        text.append("  wire [0:0] latch_state = 1'bx;\n")

    text.append(packed("clamp_out", [net for _, net in clamps]))
    text.append(names("CLAMP_NAMES", [name for name, _ in reversed(clamps)]))
    text.append(packed("ao_state", [net for _, net in registers]))
    text.append(names("AO_NAMES", [name for name, _ in reversed(registers)]))
    text.append(packed("cube_state", [net for _, net in cube_registers]))
    text.append(names("CUBE_NAMES", [name for name, _ in reversed(cube_registers)]))
    path.write_text("".join(text))
    return len(cube), len(clamps), len(registers), len(cube_registers), len(memories), len(latches)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("def_file", type=Path, metavar="def")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "netsim" / "power_cycle")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    library = Library()
    supply = read_supplies(args.def_file, netlist, library)
    counts = write_lists(args.work / "power_lists.svh", netlist, library, supply, [args.netlist, args.def_file])
    print("instances on VDD_CUBE %d, clamps %d, always-on registers %d, PD_CUBE registers %d, banks %d, "
          "clock gates %d" % counts)

    status, text = simulate(args.work, [args.netlist, ROOT / "tests" / "power_cycle_tb.sv"], "power_cycle_tb", args.seed)
    print("\n".join(line for line in text.splitlines() if re.match(r"(ERROR|POWER)", line)))
    if status != 0 or "POWER PASS" not in text:
        print(f"FAIL power_cycle: simulation exit {status}, see {args.work / 'sim.log'}")
        return 1
    print("PASS power_cycle: clamps and PD_CUBE scan outputs held, gate latches unknown while off, no unknown reached "
          "PD_AO or a port, every PD_CUBE register with a reset at its reset value in the wake, frames after the wake "
          "match the model")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power_cycle: {error}")
        sys.exit(1)
