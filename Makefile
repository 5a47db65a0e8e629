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

# Release 1.2 is the base layout of release 1.1 with the ECO named here
ECO_NAME := data_lost
ECO_PATCHES := $(sort $(wildcard eco/patches/$(ECO_NAME)_*.patch))
ECO_DESIGN := $(BUILD)/eco_design
ECO_CONFIG := signoff/gyantse_rcw_eco.toml
RELEASE := $(BUILD)/eco/$(ECO_NAME)

# The own checks and the hand-off views run on the released layout; LAYOUT=build/pnr takes
# them to release 1.1's base layout, with the frozen design's own tests
LAYOUT ?= $(RELEASE)
ifeq ($(LAYOUT),$(RELEASE))
CHECK_TESTS := $(ECO_DESIGN)/tests
CHECK_COPY := $(ECO_DESIGN)/design.json
SPARE_ECO ?= eco/$(ECO_NAME).txt
else
CHECK_TESTS := tests
CHECK_COPY :=
endif


.PHONY: drc-extra netsim netsim-scan netsim-reset netsim-power unit-counts bench-fourstate io-paths
.PHONY: all release base-digest ci model-test cases bench mutants bench-steps synth floorplan place resize cts route \
        final early check-floorplan check-final check-upf check-spares spare-map equivalence picture signoff clean

all: release views

release: $(RELEASE)/final.gds $(BUILD)/eco/synth/gyantse_rcw.v $(BUILD)/pnr/place.def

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

# Release 1.2 ECO: the patched copy of the design
# The frozen design stays as it is, so that the base layout rebuilds exactly; the ECO's RTL,
# model and testbench changes are patches that apply to a copy in $(ECO_DESIGN).

$(ECO_DESIGN)/design.json: design.json $(RTL) $(SDC) tb/gyantse_rcw_tb.sv tb/runs.txt $(wildcard model/*.py) \
		$(wildcard tests/*.py tests/*.sv tests/*.svh tests/cases/* tests/views/*.py tests/views/*.tcl tests/faults/*.py) tools/synth.tcl \
		$(wildcard tools/*.sh) $(ECO_PATCHES)
	rm -rf $(ECO_DESIGN) && mkdir -p $(ECO_DESIGN)/tools
	cp -r rtl tb model constraints tests $(ECO_DESIGN)/
	cp tools/synth.tcl tools/*.sh $(ECO_DESIGN)/tools/
	cp design.json $(ECO_DESIGN)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_DESIGN) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i -e 's|"rtl/|"$(ECO_DESIGN)/rtl/|' -e 's|"tb/|"$(ECO_DESIGN)/tb/|' -e 's|"model/|"$(ECO_DESIGN)/model/|' $@

eco-design: $(ECO_DESIGN)/design.json

eco-model-test: $(ECO_DESIGN)/design.json
	$(PYTHON) -m unittest discover -s $(ECO_DESIGN)/model

eco-bench: $(ECO_DESIGN)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_eco_bench

eco-mutants: $(ECO_DESIGN)/design.json
	signoff run $(ECO_CONFIG) --only mutants,coverage -j $(THREADS) --out $(BUILD)/signoff_eco_mutants

# Mutants of every RTL line that the ECO's patch adds, against the patched testbench
eco-line-mutants: $(ECO_DESIGN)/design.json
	$(PYTHON) tests/eco_mutants.py -j $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )) --build-jobs 2 --work $(BUILD)/eco_line_mutants

.PHONY: eco-design eco-model-test eco-bench eco-mutants eco-line-mutants

# Gate-level checks of a netlist: scan shift through every chain, control outputs known
# after reset from an unknown start, and the power-down and wake sequence
NETSIM_NETLIST ?= $(LAYOUT)/final.v
NETSIM_DEF ?= $(LAYOUT)/final.def

netsim: netsim-scan netsim-reset netsim-power

netsim-scan: $(NETSIM_NETLIST) $(CHECK_COPY)
	$(PYTHON) $(CHECK_TESTS)/scan_shift.py $(NETSIM_NETLIST) --work $(BUILD)/netsim/scan

netsim-reset: $(NETSIM_NETLIST) $(CHECK_COPY)
	$(PYTHON) $(CHECK_TESTS)/reset_x.py $(NETSIM_NETLIST) --work $(BUILD)/netsim/reset_x

netsim-power: $(NETSIM_NETLIST) $(NETSIM_DEF) $(CHECK_COPY)
	$(PYTHON) $(CHECK_TESTS)/power_cycle.py $(NETSIM_NETLIST) $(NETSIM_DEF) --work $(BUILD)/netsim/power_cycle

# The kit's extra DRC rules, which make signoff leaves out, on a copy of the final layout.
# They take hours, so the copy keeps later builds from changing the files under them.
DRC_EXTRA := $(BUILD)/drc_extra

drc-extra: $(PNR)/final.gds
	rm -rf $(DRC_EXTRA) && mkdir -p $(DRC_EXTRA)
	cp $(PNR)/final.def $(PNR)/final.gds $(DRC_EXTRA)/
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 4/patience = 12/' \
		-e '1s|.*|# Generated by make drc-extra from $(CONFIG)|' $(CONFIG) > $(DRC_EXTRA)/gyantse_rcw.toml
	grep -q '^extra_rules = true' $(DRC_EXTRA)/gyantse_rcw.toml
	signoff run $(DRC_EXTRA)/gyantse_rcw.toml -D layout=$(DRC_EXTRA) --only drc -j 4 --out $(DRC_EXTRA)/run

# Placed-design rules: floorplan, domains, pins, layers and chains
check-floorplan: $(BUILD)/pnr/place.def
	$(PYTHON) flow/check_floorplan.py --def $(BUILD)/pnr/place.def --limits signoff/gyantse_rcw.limits.toml

check-final: $(LAYOUT)/final.def
	$(PYTHON) flow/check_floorplan.py --def $(LAYOUT)/final.def --limits signoff/gyantse_rcw.limits.toml

# Power intent against the final netlist and its supplies
check-upf: $(LAYOUT)/final.def
	$(PYTHON) tests/views/upf.py --upf upf/gyantse_rcw.upf --netlist $(LAYOUT)/final.v --def $(LAYOUT)/final.def

# Spare cells against their plan, and the cluster map in runs/ from a layout that passes
SPARE_DEF ?= $(LAYOUT)/final.def
SPARE_NETLIST ?= $(LAYOUT)/final.v

check-spares: $(SPARE_DEF)
	$(PYTHON) tests/spare_cells.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --plan flow/spare_plan.tcl \
		$(if $(SPARE_ECO),--eco $(SPARE_ECO))

spare-map: $(SPARE_DEF)
	$(if $(SPARE_RUN),,$(error SPARE_RUN must name the run that built $(SPARE_DEF)))
	$(PYTHON) tests/spare_cells.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --plan flow/spare_plan.tcl \
		--map runs/spare-map.rst --picture runs/spare-map.png --run $(SPARE_RUN) $(if $(SPARE_ECO),--eco $(SPARE_ECO))

# Constraints and taps before routing
early: $(BUILD)/pnr/place.def
	signoff run $(CONFIG) --early $(BUILD)/pnr/place.def

# Layout picture for the README, from the released layout
picture: $(LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_HEATMAP=1 PICTURE_DEF=$(LAYOUT)/final.def PICTURE_PNG=runs/layout.png \
		openroad -exit flow/picture.tcl > $(BUILD)/pnr/picture.log 2>&1

ci: model-test bench mutants eco-model-test eco-bench eco-mutants eco-line-mutants place equivalence io-paths early check-floorplan

# Release 1.1's layout, rebuilt from the frozen design, against its recorded digests
$(PNR)/base.digest: $(PNR)/final.def $(PNR)/final.gds flow/layout_digest.py eco/base_1.1.digest
	$(PYTHON) flow/layout_digest.py --def $(PNR)/final.def --gds $(PNR)/final.gds --expect eco/base_1.1.digest > $@.new; \
		status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

base-digest: $(PNR)/base.digest

# Release 1.2: the own checks on the ECO layout, then its sign-off
signoff: all
	$(MAKE) base-digest netsim check-final check-spares check-upf
	$(MAKE) io-paths IO_PATHS_DEF=$(LAYOUT)/final.def
	signoff run $(ECO_CONFIG)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/equivalence $(BUILD)/steps* $(BUILD)/signoff*

# Hand-off UPF for the flat netlist, with each instance in the domain of its rows and supply
# in the layout that is handed off
HANDOFF_DEF ?= $(LAYOUT)/final.def
HANDOFF_NETLIST ?= $(LAYOUT)/final.v
HANDOFF_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

$(VIEWS)/gyantse_rcw_flat.upf: $(HANDOFF_DEF) $(HANDOFF_NETLIST) upf/gyantse_rcw.upf flow/handoff_upf.py $(HANDOFF_LEFS)
	mkdir -p $(VIEWS)
	$(PYTHON) flow/handoff_upf.py --def $(HANDOFF_DEF) --netlist $(HANDOFF_NETLIST) --upf upf/gyantse_rcw.upf \
		$(addprefix --lef ,$(HANDOFF_LEFS)) --out $@

views: $(VIEWS)/gyantse_rcw_flat.upf

# Hand-off views read back as a top would: the abstract in the router, the netlist with its
# SPEF and SDC and each Liberty model in the timer, and the UPF against the netlist
VIEWS_CHECK := $(BUILD)/views_check
VIEWS_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(abspath $(VIEWS)) WORK_DIR=$(abspath $(VIEWS_CHECK))
VIEWS_CHECK_SESSIONS := func@slow_1p08V_125C func@typ_1p20V_25C func@fast_1p32V_m40C shift@slow_1p08V_125C shift@fast_1p32V_m40C

views-check: views-lef views-netlist views-liberty views-upf

views-lef: views
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_CHECK_ENV) DEF_FILE=$(abspath $(LAYOUT)/final.def) openroad -no_splash -threads $(THREADS) -exit tests/views/lef.tcl \
		> $(VIEWS_CHECK)/lef.log 2>&1; status=$$?; grep -E "^lef: (MISMATCH|PASS|FAIL)" $(VIEWS_CHECK)/lef.log; exit $$status

views-netlist: views
	mkdir -p $(VIEWS_CHECK)
	status=0; for session in $(VIEWS_CHECK_SESSIONS); do \
		mode=$${session%@*}; corner=$${session#*@}; log=$(VIEWS_CHECK)/netlist_$${mode}_$$corner.log; \
		$(VIEWS_CHECK_ENV) SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner FIGURES_FILE=$(abspath $(VIEWS_CHECK))/ports_$${mode}_$$corner.tcl \
			sta -no_splash -threads $(THREADS) -exit tests/views/netlist.tcl > $$log 2>&1 || status=1; \
		grep -E "^netlist .*: (worst|PASS|FAIL)" $$log || status=1; \
	done; exit $$status

views-liberty: views-netlist
	status=0; for corner in $(VIEW_CORNERS); do \
		log=$(VIEWS_CHECK)/liberty_$$corner.log; \
		$(VIEWS_CHECK_ENV) VIEW_CORNER=$$corner FIGURES_FILE=$(abspath $(VIEWS_CHECK))/ports_func_$$corner.tcl \
			sta -no_splash -exit tests/views/liberty.tcl > $$log 2>&1 || status=1; \
		grep -E "^liberty .*: (median|PASS|FAIL)" $$log || status=1; \
	done; exit $$status

views-upf: views
	$(PYTHON) tests/views/upf.py --upf $(VIEWS)/gyantse_rcw.upf --netlist $(VIEWS)/final.v --def $(HANDOFF_DEF)
	$(PYTHON) tests/views/upf.py --flat --upf $(VIEWS)/gyantse_rcw_flat.upf --rtl-upf upf/gyantse_rcw.upf \
		--netlist $(VIEWS)/final.v --def $(HANDOFF_DEF)

.PHONY: views-check views-lef views-netlist views-liberty views-upf
