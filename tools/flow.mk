# Tool steps of the gyantse_rcw flow: synthesis (gatesyn), place and route (laypnr),
# simulation (poppy) and equivalence (eqcheck). Included by the Makefile.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR := $(BUILD)/pnr

# A stage reruns when the content of its inputs changes, not their dates
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The tree builder's balanced tree, or the trunk above the gates (CLOCK_TREE=trunk)
CLOCK_TREE ?= builder

PNR_ENV := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=gyantse_rcw \
	SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/gyantse_rcw.v) \
	SDC_FILE=$(abspath $(SDC)) RESULTS_DIR=$(abspath $(PNR)) REPORTS_DIR=$(abspath $(PNR)) \
	NUM_CORES=$(THREADS) CLOCK_TREE=$(CLOCK_TREE) CTS_ARGS=$(if $(filter trunk,$(CLOCK_TREE)),-no_timing,-latency_as_skew)

# Synthesis
$(BUILD)/synth/inputs.sha: $(RTL) $(SDC) tools/synth.tcl
	$(stamp)

$(BUILD)/synth/gyantse_rcw.v: $(BUILD)/synth/inputs.sha
	gatesyn tools/synth.tcl $(BUILD)/synth $(THREADS) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/gyantse_rcw.v

# Floorplan, grid and placement
$(PNR)/floorplan.sha: $(BUILD)/synth/gyantse_rcw.v flow/floorplan.tcl flow/domains.tcl $(SDC) flow/wire_rc.tcl
	$(stamp)

$(PNR)/2_floorplan.odb: $(PNR)/floorplan.sha
	$(PNR_ENV) laypnr -exit flow/floorplan.tcl > $(PNR)/floorplan.log 2>&1 || (tail -20 $(PNR)/floorplan.log; exit 1)

$(PNR)/pdn.sha: $(PNR)/2_floorplan.odb flow/pdn.tcl
	$(stamp)

$(PNR)/2_pdn.odb: $(PNR)/pdn.sha
	$(PNR_ENV) laypnr -exit flow/pdn.tcl > $(PNR)/pdn.log 2>&1 || (tail -20 $(PNR)/pdn.log; exit 1)

$(PNR)/place.sha: $(PNR)/2_pdn.odb flow/place.tcl flow/domains.tcl flow/spares.tcl flow/spare_plan.tcl flow/wire_rc.tcl
	$(stamp)

$(PNR)/3_place.def: $(PNR)/place.sha
	$(PNR_ENV) laypnr -exit flow/place.tcl > $(PNR)/place.log 2>&1 || (tail -20 $(PNR)/place.log; exit 1)

$(PNR)/place.def: $(PNR)/3_place.def
	cp $< $@

$(PNR)/resize.sha: $(PNR)/3_place.def flow/resize.tcl flow/bank_clock.tcl flow/domains.tcl $(SDC) flow/wire_rc.tcl
	$(stamp)

$(PNR)/3_resize.def: $(PNR)/resize.sha
	$(PNR_ENV) laypnr -exit flow/resize.tcl > $(PNR)/resize.log 2>&1 || (tail -20 $(PNR)/resize.log; exit 1)

$(PNR)/clock_tree.txt: FORCE
	@mkdir -p $(PNR)
	@echo $(CLOCK_TREE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR)/cts.sha: $(PNR)/clock_tree.txt $(PNR)/3_resize.def flow/cts.tcl flow/clock_trunk.tcl flow/clock_cells.tcl flow/bank_clock.tcl flow/domains.tcl flow/modes.tcl $(SDC) flow/wire_rc.tcl
	$(stamp)

$(PNR)/4_cts.def: $(PNR)/cts.sha
	$(PNR_ENV) laypnr -exit flow/cts.tcl > $(PNR)/cts.log 2>&1 || (tail -20 $(PNR)/cts.log; exit 1)

$(PNR)/route.sha: $(PNR)/4_cts.def flow/route.tcl flow/domains.tcl flow/modes.tcl $(SDC) flow/wire_rc.tcl
	$(stamp)

$(PNR)/5_route.def: $(PNR)/route.sha
	$(PNR_ENV) laypnr -exit flow/route.tcl > $(PNR)/route.log 2>&1 || (tail -20 $(PNR)/route.log; exit 1)

# Hold ECO on the routed design; final.odb, .def and .v come from here
$(PNR)/eco.sha: $(PNR)/5_route.def flow/eco.tcl flow/domains.tcl flow/modes.tcl flow/clock_cells.tcl $(SDC) flow/wire_rc.tcl
	$(stamp)

$(PNR)/final.def: $(PNR)/eco.sha
	$(PNR_ENV) laypnr -exit flow/eco.tcl > $(PNR)/eco.log 2>&1 || (tail -20 $(PNR)/eco.log; exit 1)

$(PNR)/final.odb $(PNR)/final.v: $(PNR)/final.def ;

# GDS: the routed DEF with the kit's cell and bank layouts, by KLayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

$(PNR)/gds.sha: $(PNR)/final.def flow/gds.py
	$(stamp)

$(PNR)/final.gds: $(PNR)/gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py --def $(PNR)/final.def \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_' --out $@ > $(PNR)/gds.log 2>&1 || (tail -20 $(PNR)/gds.log; exit 1)

floorplan: $(PNR)/2_floorplan.odb
place: $(PNR)/place.def
resize: $(PNR)/3_resize.def
cts: $(PNR)/4_cts.def
route: $(PNR)/5_route.def
eco: $(PNR)/final.def
final: $(PNR)/final.gds

.PHONY: eco

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
EQ_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(PNR)/place.def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top gyantse_rcw --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	$(PYTHON) flow/strip_scan_outputs.py $(PNR)/3_place.v $(EQ_DIR)/in/net.v
	sed -e "s|@LIB@|$(PLATFORM_DIR)/lib|g" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# Surviving mutants against the RTL at the ports of rcw_cube, from reset. Each entry is a
# patch in tests/mutants and the exit that eqcheck must give: 0 for the survivors, 1 for
# the controls, which are not equivalent. Any other exit, 2 included, fails the rule.
MUTANT_PROOFS := packing_blocks_bit1:0 beat_last_fill:0 packing_blocks_bit1_high:1 packing_blocks_bit0:1

.PHONY: mutant-proofs
mutant-proofs:
	failed=0; \
	for proof in $(MUTANT_PROOFS); do \
		PLATFORM_DIR=$(PLATFORM_DIR) tools/mutant_proof.sh $(BUILD) $${proof%:*} $${proof#*:} $(THREADS) $(RTL) || failed=1; \
	done; \
	exit $$failed

# Cells per unit, each synthesized alone, at TRUNC_STEPS = 2, 4 and 6
unit-counts:
	for steps in 2 4 6; do \
		mkdir -p $(BUILD)/units/t$$steps; \
		sed 's/parameter int TRUNC_STEPS = 4;/parameter int TRUNC_STEPS = '$$steps';/' rtl/rcw_pkg.sv > $(BUILD)/units/t$$steps/rcw_pkg.sv; \
		PLATFORM_DIR=$(PLATFORM_DIR) tools/unit_counts.sh $(BUILD)/units/t$$steps $(THREADS) $(BUILD)/units/t$$steps/rcw_pkg.sv \
			| sed "s/^/T=$$steps /" || exit 1; \
	done

# The testbench in four states, every run
bench-fourstate:
	mkdir -p $(BUILD)/fourstate
	printf '%s\n' $(RTL) tb/gyantse_rcw_tb.sv > $(BUILD)/fourstate/files.f
	for run in $(BENCH_RUNS); do \
		THREADS=$(THREADS) tools/netsim_bench.sh $(BUILD)/fourstate/files.f $${run//@/ } > $(BUILD)/fourstate/run.log 2>&1; \
		status=$$?; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BUILD)/fourstate/run.log | tail -1); \
		echo "$${run//@/ }: $${verdict:-no verdict}"; \
		[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || exit 1; \
	done

# No path from an input port to an output port, in either mode
IO_PATHS_DEF ?= $(PNR)/place.def

io-paths: $(IO_PATHS_DEF)
	$(PNR_ENV) IO_PATHS_DEF=$(IO_PATHS_DEF) laypnr -exit flow/io_paths.tcl > $(PNR)/io_paths.log 2>&1; status=$$?; grep "io_paths" $(PNR)/io_paths.log; exit $$status

# Hand-off views: Liberty per corner, SPEF and LEF abstract, beside the GDS, netlist and SDC
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

$(VIEWS)/gyantse_rcw.lef: $(LAYOUT)/final.gds flow/views.tcl flow/wire_rc.tcl
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
		$(PNR_ENV) RESULTS_DIR=$(abspath $(LAYOUT)) VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS)) laypnr -exit flow/views.tcl \
			> $(VIEWS)/$$corner.log 2>&1 || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	cp $(LAYOUT)/final.gds $(LAYOUT)/final.v $(VIEWS)/
	cp $(SDC) upf/gyantse_rcw.upf $(VIEWS)/

views: $(LAYOUT)/final.gds $(VIEWS)/gyantse_rcw.lef

.PHONY: views

# Flow against sign-off slack, endpoint by endpoint: the router's timer on its own extraction, and
# OpenROAD's, as in sign-off, on the layout and parasitics of the sign-off run in SIGNOFF_RUN
SIGNOFF_RUN ?= $(BUILD)/signoff/gyantse_rcw_150
COMPARE := $(BUILD)/timing_compare

timing-compare: $(PNR)/final.def
	rm -rf $(COMPARE) && mkdir -p $(COMPARE)
	for mode in func shift; do \
		for corner in slow fast; do \
			name=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
			for source in flow signoff; do \
				if [ $$source = flow ]; then \
					timer="laypnr -exit"; spef=flow; odb=$(abspath $(PNR))/final.odb; \
				else \
					timer="openroad -no_splash -no_init -threads 1 -exit"; \
					spef=$(abspath $(SIGNOFF_RUN))/parasitics/$$name.spef; odb=$(abspath $(SIGNOFF_RUN))/layout/final.odb; \
				fi; \
				$(PNR_ENV) SIGNOFF_MODE=$$mode ENDPOINTS_CORNER=$$corner ENDPOINTS_SPEF=$$spef ENDPOINTS_ODB=$$odb \
					ENDPOINTS_OUT=$(abspath $(COMPARE))/$${source}_$${mode}_$$corner.tsv \
					$$timer flow/endpoints.tcl > $(COMPARE)/$${source}_$${mode}_$$corner.log 2>&1 & \
			done; \
		done; \
		wait; \
	done
	$(PYTHON) flow/compare_timing.py --folder $(COMPARE) | tee $(COMPARE)/compare.txt; exit $${PIPESTATUS[0]}

.PHONY: timing-compare

# Metal-only ECO: the change list ECO_LIST rewires spare cells of the routed design in
# ECO_START, and the layout goes to a folder named after the list. The start is never
# rebuilt here, since a change list holds only for the layout it was written against.
# The router cures antennas with metal bridges alone (-bridge_antennas), so no cell is added.
ECO_LIST ?= eco/trial.txt
ECO_START ?= $(PNR)
ECO_BUILD ?= $(BUILD)/eco
METAL_ECO := $(ECO_BUILD)/$(basename $(notdir $(ECO_LIST)))

$(METAL_ECO)/inputs.sha: $(ECO_LIST) $(ECO_START)/final.odb flow/spare_eco.tcl flow/wire_rc.tcl flow/modes.tcl $(SDC)
	$(stamp)

$(METAL_ECO)/final.def: $(METAL_ECO)/inputs.sha
	$(PNR_ENV) ECO_LIST=$(abspath $(ECO_LIST)) ECO_START=$(abspath $(ECO_START)) ECO_DIR=$(abspath $(METAL_ECO)) \
		DETAILED_ROUTE_ARGS=-bridge_antennas \
		laypnr -exit flow/spare_eco.tcl > $(METAL_ECO)/eco.log 2>&1 || (tail -20 $(METAL_ECO)/eco.log; exit 1)

$(METAL_ECO)/final.gds: $(METAL_ECO)/final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(METAL_ECO)/final.def \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_' --out $@ > $(METAL_ECO)/gds.log 2>&1 || (tail -20 $(METAL_ECO)/gds.log; exit 1)

$(METAL_ECO)/final.v $(METAL_ECO)/final.odb: $(METAL_ECO)/final.def ;

metal-eco: $(METAL_ECO)/final.gds

.PHONY: metal-eco

# Setup endpoints by class of the 150 MHz budget table: after placement repair, with the
# banks' advance as ideal latency (CLASSES_STAGE=resize), or on the propagated tree (cts)
CLASSES_STAGE ?= cts
CLASSES_ODB := $(PNR)/$(if $(filter cts,$(CLASSES_STAGE)),4_cts,3_resize).odb

timing-classes: $(PNR)/$(if $(filter cts,$(CLASSES_STAGE)),4_cts,3_resize).def flow/timing_classes.tcl flow/timing_classes.py
	$(PNR_ENV) CLASSES_ODB=$(abspath $(CLASSES_ODB)) CLASSES_CLOCKS=$(if $(filter cts,$(CLASSES_STAGE)),propagated,ideal) \
		CLASSES_MARGIN=1.0 CLASSES_OUT=$(abspath $(PNR))/classes_$(CLASSES_STAGE).tsv \
		laypnr -exit flow/timing_classes.tcl > $(PNR)/classes_$(CLASSES_STAGE).log 2>&1 || (tail -20 $(PNR)/classes_$(CLASSES_STAGE).log; exit 1)
	$(PYTHON) flow/timing_classes.py $(PNR)/classes_$(CLASSES_STAGE).tsv --stage $(CLASSES_STAGE) | tee $(PNR)/classes_$(CLASSES_STAGE).txt

.PHONY: timing-classes

# Bank clock arrival against the registers' mean, and the banks' worst read and input paths
# at each corner, on the router's own extraction of the routed block
bank-report: $(PNR)/final.def flow/bank_report.tcl
	for corner in slow fast; do \
		$(PNR_ENV) BANK_CORNER=$$corner laypnr -exit flow/bank_report.tcl > $(PNR)/bank_report_$$corner.log 2>&1 || exit 1; \
		grep "^bank_report" $(PNR)/bank_report_$$corner.log; \
	done

.PHONY: bank-report

# Clock tree depth per gate and cells and load per tree level, on the tree stage's database
# or any other (CLOCK_REPORT_ODB), at the slow corner unless CLOCK_REPORT_CORNER says fast
CLOCK_REPORT_ODB ?= $(PNR)/4_cts.odb
CLOCK_REPORT_OUT ?= $(basename $(CLOCK_REPORT_ODB))_clock_report.txt

$(PNR)/4_cts.odb: $(PNR)/4_cts.def ;
$(PNR)/5_global.odb: $(PNR)/5_route.def ;

clock-report: $(CLOCK_REPORT_ODB) flow/clock_report.tcl flow/clock_cells.tcl
	$(PNR_ENV) CLOCK_REPORT_ODB=$(abspath $(CLOCK_REPORT_ODB)) CLOCK_REPORT_OUT=$(abspath $(CLOCK_REPORT_OUT)) \
		laypnr -exit flow/clock_report.tcl > $(basename $(CLOCK_REPORT_OUT)).log 2>&1 || (tail -20 $(basename $(CLOCK_REPORT_OUT)).log; exit 1)
	grep "^clock_report" $(basename $(CLOCK_REPORT_OUT)).log

.PHONY: clock-report

FORCE:
