# Deliberate test fault for the MBIST fault simulation: a netlist copy whose bank compares never fail, with a short fault list
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "tests" / "mbist_faultsim"))
from bank_faults import HEADER, bank_sites  # noqa: E402
from gate_netlist import Drivers, Library, Netlist  # noqa: E402

if len(sys.argv) != 3:
    sys.exit("usage: mbist_credit_compare_tied.py NETLIST FOLDER")
netlist = Path(sys.argv[1]).resolve()
folder = Path(sys.argv[2]).resolve()

# The compare tie works on build/pnr/final.v under its current folder
copy = folder / "build" / "pnr" / "final.v"
copy.parent.mkdir(parents=True, exist_ok=True)
copy.write_bytes(netlist.read_bytes())
subprocess.run([sys.executable, str(ROOT / "tests" / "faults" / "mbist_compare_tied.py"), "netlist"], cwd=folder,
               check=True)

# Every twelfth interface site of bank g2_s1, both values
parsed = Netlist(copy)
sites = bank_sites(parsed, Drivers(parsed, Library()), 2, 1)[::12]
with open(folder / "faults.tsv", "w") as out:
    out.write(f"# trial list for the tied compares: every twelfth interface site of bank g2_s1 of {netlist}\n")
    out.write(HEADER)
    for number, (site, cause) in enumerate((site, cause) for site, cause in sites for _ in (0, 1)):
        out.write(f"{number}\t{site}\t{number % 2}\tAU\t{cause}\tu_cube.u_banks\tPD_CUBE\t1\t-\n")
print(f"{copy}: bank compares tied; {2 * len(sites)} faults in {folder / 'faults.tsv'}")
