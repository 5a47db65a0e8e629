# gyantse_rcw: build, check and sign-off
# Tool invocations live in tools/flow.mk; this file names the steps.

SHELL := /bin/bash
BUILD := build
THREADS ?= 8
CONFIG := signoff/gyantse_rcw.toml
PYTHON ?= python3

RTL := rtl/rcw_pkg.sv $(filter-out rtl/rcw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/gyantse_rcw.sdc
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_RUNS := $(shell cat tb/runs.txt | tr ' ' '@')


.PHONY: netsim netsim-scan netsim-reset netsim-power unit-counts bench-fourstate io-paths
.PHONY: all ci model-test cases bench mutants bench-steps synth floorplan place resize cts route \
        final early check-floorplan check-final equivalence picture signoff clean

all: final views

include tools/flow.mk

# Reference model and its vectors
model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/gen_cases.py

# Testbench on the RTL, through the sign-off command's function checks
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

# Mutants, and coverage since the RTL freeze
mutants:
	signoff run $(CONFIG) --only mutants,coverage -j $(THREADS) --out $(BUILD)/signoff_mutants

# The same runs with the search at its smallest and largest size, on a copy of the package
bench-steps: $(BUILD)/steps2/pass $(BUILD)/steps6/pass

$(BUILD)/steps%/pass: $(RTL) tb/gyantse_rcw_tb.sv tb/runs.txt
	rm -rf $(BUILD)/steps$* && mkdir -p $(BUILD)/steps$*
	sed 's/parameter int TRUNC_STEPS = 4;/parameter int TRUNC_STEPS = $*;/' rtl/rcw_pkg.sv > $(BUILD)/steps$*/rcw_pkg.sv
	grep -q "TRUNC_STEPS = $*;" $(BUILD)/steps$*/rcw_pkg.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--top-module gyantse_rcw_tb -j $(THREADS) +define+FUNCTIONAL \
		$(BUILD)/steps$*/rcw_pkg.sv $(filter-out rtl/rcw_pkg.sv,$(RTL)) tb/gyantse_rcw_tb.sv \
		$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
		$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		--Mdir $(BUILD)/steps$*/obj -o bench > $(BUILD)/steps$*/build.log 2>&1
	for run in $(BENCH_RUNS); do \
		$(BUILD)/steps$*/obj/bench $${run//@/ } +period_ns=8.333 > $(BUILD)/steps$*/run.log 2>&1; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BUILD)/steps$*/run.log | tail -1); \
		echo "TRUNC_STEPS=$* $${run//@/ }: $${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || exit 1; \
	done
	touch $@

# Gate-level checks of a netlist: scan shift through every chain, control outputs known
# after reset from an unknown start, and the power-down and wake sequence
NETSIM_NETLIST ?= $(BUILD)/pnr/final.v
NETSIM_DEF ?= $(BUILD)/pnr/final.def

netsim: netsim-scan netsim-reset netsim-power

netsim-scan: $(NETSIM_NETLIST)
	$(PYTHON) tests/scan_shift.py $(NETSIM_NETLIST) --work $(BUILD)/netsim/scan

netsim-reset: $(NETSIM_NETLIST)
	$(PYTHON) tests/reset_x.py $(NETSIM_NETLIST) --work $(BUILD)/netsim/reset_x

netsim-power: $(NETSIM_NETLIST) $(NETSIM_DEF)
	$(PYTHON) tests/power_cycle.py $(NETSIM_NETLIST) $(NETSIM_DEF) --work $(BUILD)/netsim/power_cycle

# Placed-design rules: floorplan, domains, pins, layers and chains
check-floorplan: $(BUILD)/pnr/place.def
	$(PYTHON) flow/check_floorplan.py --def $(BUILD)/pnr/place.def --limits signoff/gyantse_rcw.limits.toml

check-final: $(BUILD)/pnr/final.def
	$(PYTHON) flow/check_floorplan.py --def $(BUILD)/pnr/final.def --limits signoff/gyantse_rcw.limits.toml

# Constraints and taps before routing
early: $(BUILD)/pnr/place.def
	signoff run $(CONFIG) --early $(BUILD)/pnr/place.def

# Layout picture for the README, from the routed design before fill
picture: $(BUILD)/pnr/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_HEATMAP=1 PICTURE_DEF=$(BUILD)/pnr/5_route.def PICTURE_PNG=runs/layout.png \
		openroad -exit flow/picture.tcl > $(BUILD)/pnr/picture.log 2>&1

ci: model-test bench mutants place equivalence io-paths early check-floorplan

signoff: final
	$(MAKE) netsim check-final io-paths
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/equivalence $(BUILD)/steps* $(BUILD)/signoff*
