#!/usr/bin/env python3
"""Fault list of one bank's interface in the format of the generator's, for trial runs of the MBIST fault simulation."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from gate_netlist import Drivers, Library, Netlist  # noqa: E402

HEADER = "id\tsite\tstuck\tclass\tcause\tunit\tdomain\tweight\tpattern\n"
INPUTS = ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN", "A_CLK", "A_DLY", "A_BIST_EN")


def bank_sites(netlist, drivers, group, slice_number):
    """Sites at the bank's input pins and their drivers, and at its group register's D pins, with their causes."""
    macro = f"u_cube.u_banks.u_bank_g{group}_s{slice_number}.u_macro"
    if macro not in netlist.instances:
        raise ValueError(f"no bank macro {macro} in the netlist")
    _, pins = netlist.instances[macro]
    sites = []
    for pin in INPUTS:
        bits = pins[pin]
        for index, net in enumerate(bits):
            name = f"{macro}/{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else f"{macro}/{pin}"
            sites.append((name, "bank_input"))
            kind, source, source_pin = drivers.driver.get(net, (None, None, None))
            if kind == "cell" and not netlist.instances[source][0].startswith("sg13g2_tie"):
                sites.append((f"{source}/{source_pin}", "bank_input"))

    prefix = f"u_cube.u_banks.gen_group[{group}].gen_slice[{slice_number}].dout_register["
    registers = sorted((name for name, (cell, _) in netlist.instances.items()
                        if name.startswith(prefix) and name.endswith("]$_DFF_P_") and cell.startswith("sg13g2_sdf")),
                       key=lambda name: int(name[len(prefix):].split("]")[0]))
    if len(registers) != 64:
        raise ValueError(f"found {len(registers)} group register bits for bank g{group}_s{slice_number}, not 64")
    sites += [(f"{name}/D", "bank_output") for name in registers]

    # Write data and bank control registers that feed this bank
    width = len(pins["A_DIN"])
    rows = len(pins["A_ADDR"])
    controls = [f"u_cube.u_banks.write_data[{width * slice_number + bit}]$_DFF_P_" for bit in range(width)]
    controls += [f"u_cube.u_banks.bank_row[{rows * group + bit}]$_DFFE_PP_" for bit in range(rows)]
    controls += [f"u_cube.u_banks.{name}[{group}]$_DFF_P_" for name in ("bank_enable", "bank_write", "bank_read")]
    missing = [name for name in controls if name not in netlist.instances]
    if missing:
        raise ValueError(f"no register {missing[0]} in the netlist")
    sites += [(f"{name}/Q", "bank_input") for name in controls]
    unique = []
    for site in sites:
        if site not in unique:
            unique.append(site)
    return unique


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--banks", default="g0_s0", help="banks as g<group>_s<slice>, separated by commas")
    parser.add_argument("--every", type=int, default=1, help="take every Nth site")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    drivers = Drivers(netlist, Library())
    sites = []
    for bank in args.banks.split(","):
        group, slice_number = (int(part[1:]) for part in bank.split("_"))
        sites += [site for site in bank_sites(netlist, drivers, group, slice_number) if site not in sites]
    sites = sites[::args.every]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"# trial list: interface of banks {args.banks} of {args.netlist}, not collapsed\n")
        out.write(HEADER)
        number = 0
        for site, cause in sites:
            for stuck in (0, 1):
                out.write(f"{number}\t{site}\t{stuck}\tAU\t{cause}\tu_cube.u_banks\tPD_CUBE\t1\t-\n")
                number += 1
    print(f"bank_faults: {number} faults at {len(sites)} sites in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL bank_faults: {error}")
        sys.exit(1)
