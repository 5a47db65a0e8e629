# Sign-off settings of the 150 MHz grade, shared by the base layout and a metal-only ECO layout:
# the implementation's part; the limits are the specification's.
include = "signoff/gyantse_rcw_150.limits.toml"
related_clocks = [["core_clk", "axi_clk"]]
patience = 4

# Scan ports in func, and every port in shift: 40% of the period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The spare cells (spare_*) need no allowance: with their inputs on tie cells and their
# outputs open, structure, equivalence, gate-level simulation, electrical, constraints
# and LVS pass as they are (runs signoff-6 and release-1.1).

# The kit's extra DRC rules run flat on one core each and had not ended after 80 minutes on
# this 4.6 mm2 die (run signoff-1). They are left out as at a release of over 10,000 cells,
# and every run prints that they were.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/gyantse_rcw.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gyantse_rcw.sdc"]

# Resets enter through two-flop synchronizers in func; in shift they come straight from the
# ports, which the tester holds static while shifting
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized on assertion and release in its own clock domain"


# The AXI4-Lite port carries the full bus; the registers use fewer bits
[[allow]]
what = "unread_input"
names = [
  "s_axi_araddr[0]",
  "s_axi_araddr[1]",
  "s_axi_awaddr[0]",
  "s_axi_awaddr[1]",
  "s_axi_wstrb[2]",
  "s_axi_wstrb[3]",
  "s_axi_wdata[15]",
]
reason = "registers are word-aligned (address bits 1:0 unused), CONFIG takes strobes 0 and 1, MBIST_CTRL takes the whole word without strobes and has no bit 15, and the counters clear on any write"

# Scan flops are swapped in after the floorplan, and chains stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains, and the last flop of each PD_CUBE chain replaces the tie on the data input of its clamp in the RTL"

# The banks' Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip that reads as no
# load at all. The SDC holds those pins to 0.064 pF, the end of the pins' own delay tables.
[[timing.macro_pin]]
name = ["u_cube.u_banks.u_bank_*.u_macro/A_DOUT*"]
reason = "Liberty limit of 6.4e-14 pF on the banks' read data outputs, below any wire; held to the SDC's 0.064 pF, the range of the pins' delay tables"

# IR drop: each net enters through its five TopMetal2 taps, which flow/pdn.tcl places and prints.
# Each configuration names its own workload run.
[power]
mode = "func"
sources.VDD_CUBE = [["TopMetal2", 511.30, 442.68], ["TopMetal2", 1513.73, 442.68], ["TopMetal2", 2516.16, 442.68], ["TopMetal2", 3518.59, 442.68], ["TopMetal2", 4521.02, 442.68]]
sources.VSS = [["TopMetal2", 511.30, 462.68], ["TopMetal2", 1513.73, 462.68], ["TopMetal2", 2516.16, 462.68], ["TopMetal2", 3518.59, 462.68], ["TopMetal2", 4521.02, 462.68]]
sources.VDD_AO = [["TopMetal2", 511.30, 19.34], ["TopMetal2", 1513.73, 19.34], ["TopMetal2", 2516.16, 19.34], ["TopMetal2", 3518.59, 19.34], ["TopMetal2", 4521.02, 19.34]]

# Faults of the own checks that make signoff runs, each planted in a copy of a built file.
# The commands mark the layout files old (-o), so that make runs the check alone and never
# rebuilds what it reads.
[[fault]]
name = "clamp_enable_tied"
build = "python3 tests/faults/clamp_enable_tied.py"
command = "make -o build/pnr/final.def netsim-power LAYOUT=build/pnr THREADS=1"
says = "instead of its clamp value 0"
needs = ["build/pnr/final.v", "build/pnr/final.def"]

[[fault]]
name = "scan_clamp_tied"
build = "python3 tests/faults/clamp_enable_tied.py gen_scan_out"
command = "make -o build/pnr/final.def netsim-power LAYOUT=build/pnr THREADS=1"
says = "expected all 0"
needs = ["build/pnr/final.v", "build/pnr/final.def"]

[[fault]]
name = "scan_enable_open"
build = "python3 tests/faults/scan_enable_open.py"
command = "make -o build/pnr/final.def netsim-scan LAYOUT=build/pnr THREADS=1"
says = "MISMATCH chain"
needs = ["build/pnr/final.v"]

[[fault]]
name = "ack_without_reset"
build = "python3 tests/faults/ack_without_reset.py"
command = "make -o build/pnr/final.def netsim-reset LAYOUT=build/pnr THREADS=1"
says = "unknown control outputs: pwr_down_ack"
needs = ["build/pnr/final.v"]

[[fault]]
name = "buffer_off_region"
build = "python3 tests/faults/buffer_off_region.py"
command = "make -o build/pnr/final.def check-final LAYOUT=build/pnr"
says = "placed outside PD_AO"
needs = ["build/pnr/final.def"]

[[fault]]
name = "ready_from_request"
build = "python3 tests/faults/ready_from_request.py"
command = "make -o build/pnr/place.def io-paths THREADS=1"
says = "the worst path from an input port to an output port"
needs = ["build/pnr/place.def"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/spare_input_floating.py"
command = "make -o build/pnr/final.def check-spares LAYOUT=build/pnr"
says = "input floats in the DEF"
needs = ["build/pnr/final.def", "build/pnr/final.v"]

[[fault]]
name = "spare_on_always_on_rows"
build = "python3 tests/faults/spare_on_always_on_rows.py"
command = "make -o build/pnr/final.def check-spares LAYOUT=build/pnr"
says = "outside the PD_CUBE region"
needs = ["build/pnr/final.def", "build/pnr/final.v"]

[[fault]]
name = "upf_chain_count"
build = "python3 tests/faults/upf_chain_count.py"
command = "make -o build/pnr/final.def check-upf LAYOUT=build/pnr"
says = "not in the UPF"
needs = ["build/pnr/final.def", "build/pnr/final.v"]

[[fault]]
name = "handoff_upf_domain"
build = "python3 tests/faults/handoff_upf_domain.py"
command = "make -o build/pnr/final.def -o build/pnr/final.gds -o build/views/gyantse_rcw.lef -o build/views/gyantse_rcw_flat.upf views-upf"
says = "is in PD_AO by the UPF and on VDD_CUBE rows of PD_CUBE in the DEF"
needs = ["build/views/gyantse_rcw_flat.upf", "build/views/final.v", "build/pnr/final.def"]

[[fault]]
name = "mbist_compare_tied"
build = "python3 tests/faults/mbist_compare_tied.py"
command = "make mbist-faults THREADS=1"
says = "cases differ from the model"

[[fault]]
name = "mbist_compare_tied_netlist"
build = "python3 tests/faults/mbist_compare_tied.py netlist"
command = "make -o build/pnr/final.def netsim-mbist-faults LAYOUT=build/pnr THREADS=1"
says = "cases differ from the model"
needs = ["build/pnr/final.v"]

# Production test: the capture case's timing, and the second-engine proofs of the test
# generator's untestable claims
[[fault]]
name = "capture_skew_past_hold"
build = "python3 tests/faults/capture_skew_past_hold.py"
command = "make -o build/pnr/final.def -o build/pnr/final.gds -o build/views/gyantse_rcw.lef -o build/views/gyantse_rcw_flat.upf -o build/views/gyantse_rcw.stil capture-sta THREADS=2"
says = "capture slow_1p08V_125C: hold slack -"
needs = ["build/views/final.v", "build/views/gyantse_rcw_slow_1p08V_125C.spef", "build/views/gyantse_rcw_fast_1p32V_m40C.spef"]

[[fault]]
name = "atpg_planted_redundant"
build = "python3 tests/faults/atpg_planted_redundant.py"
command = "python3 tests/atpg_proofs/run.py --netlist build/pnr/final.v --faults build/atpg/faults.tsv --work build/atpg_proofs --untestable 100 --jobs 2 --seed 1"
says = "claims refuted by a counterexample: fault"
needs = ["build/pnr/final.v", "build/atpg/faults.tsv"]

# The MBIST credit on a short list of one bank's interface faults, with the compares tied off
[[fault]]
name = "mbist_credit_compare_tied"
build = "python3 tests/faults/mbist_compare_tied.py netlist"
command = "python3 tests/mbist_faultsim/bank_faults.py build/pnr/final.v --out build/mbist_faultsim_check/faults.tsv --banks g2_s1 --every 12 && python3 tests/mbist_faultsim/run.py --netlist build/pnr/final.v --faults build/mbist_faultsim_check/faults.tsv --work build/mbist_faultsim_check/run --jobs 4"
says = "FAIL mbist_faultsim: 5 checks fail, first: control"
needs = ["build/pnr/final.v"]

# The test patterns judged in the gate-level simulator: a flipped expected bit, a fault that no
# pattern detects filed as detected, and the tester's reading of a STIL with two cells swapped
[[fault]]
name = "atpg_flipped_bit"
build = "python3 tests/faults/atpg_flipped_bit.py"
command = "make -o build/pnr/final.def -o build/pnr/final.v -o build/atpg/patterns.stil -o build/atpg/faults.tsv atpg-validate LAYOUT=build/pnr TEST_JOBS=4 ATPG_VALIDATE_ARGS=--include-only"
says = "MISMATCH fault -1 cycle"
needs = ["build/pnr/final.v", "build/atpg/patterns.stil", "build/atpg/faults.tsv"]

[[fault]]
name = "atpg_false_detect"
build = "python3 tests/faults/atpg_false_detect.py"
command = "make -o build/pnr/final.def -o build/pnr/final.v -o build/atpg/patterns.stil -o build/atpg/faults.tsv atpg-validate LAYOUT=build/pnr TEST_JOBS=4 ATPG_VALIDATE_ARGS=--include-only"
says = "changes no strobe"
needs = ["build/pnr/final.v", "build/atpg/patterns.stil", "build/atpg/faults.tsv"]

[[fault]]
name = "atpg_stil_cells_swapped"
build = "python3 tests/faults/atpg_stil_cells_swapped.py"
command = "python3 tests/views/stil.py --stil build/atpg/patterns.stil --netlist build/views/final.v"
says = "MISMATCH chain c1: cell 0"
needs = ["build/atpg/patterns.stil", "build/views/final.v"]
