# Deliberate test fault: every bank's MBIST compare is tied to pass, so a faulty bank is never reported
import os
import re
import sys
from pathlib import Path

BANKS = 12


def replace(path, text):
    # Written beside the file and moved over it, so a linked file is never written through
    damaged = path.with_name(path.name + ".fault")
    damaged.write_text(text)
    os.replace(damaged, path)


def tie_rtl():
    # The registered compare of a bank: a fail register loaded from a comparison of words
    compare = re.compile(r"^(\s*)(\w*fail\w*)(\s*<=\s*)([^;]*?(?:!==|!=|==|\^)[^;]*);", re.M | re.I)
    sites = [(path, match) for path in sorted(Path("rtl").glob("*.sv")) for match in compare.finditer(path.read_text())]
    if len(sites) != 1:
        found = ", ".join(f"{path}: {match.group(2)}" for path, match in sites) or "none"
        sys.exit(f"expected one registered bank compare in rtl/, found {found}")
    path, match = sites[0]
    text = path.read_text()
    replace(path, text[:match.start(4)] + "1'b0" + text[match.end(4):])
    print(f"{path}: {match.group(2)} <= 1'b0 in place of {' '.join(match.group(4).split())}")


def tie_netlist():
    netlist = Path("build/pnr/final.v")
    text = netlist.read_text()
    flops = list(re.finditer(r"\b(sg13g2_\w*df\w+) (\\u_cube\.u_banks\.\S*\.fail\$\S*) +\((.*?)\);", text, re.S))
    if len(flops) != BANKS:
        sys.exit(f"expected {BANKS} bank fail registers in {netlist}, found {len(flops)}")
    for flop in reversed(flops):
        pins, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", flop.group(3))
        if count != 1:
            sys.exit(f"{flop.group(2)} has no D pin")
        text = text[:flop.start(3)] + pins + text[flop.end(3):]
    replace(netlist, text)
    print(f"{netlist}: D of the {BANKS} bank fail registers tied to 0")


# The RTL by default, or the final netlist
if len(sys.argv) > 1 and sys.argv[1] == "netlist":
    tie_netlist()
else:
    tie_rtl()
