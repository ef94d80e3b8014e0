# ==============================================================================
# Makefile  Implementation flow of the MTU engine block
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
LOG_DIR  := $(BUILD_DIR)/logs
NETLIST  := $(BUILD_DIR)/synth/$(DESIGN).v
STAGE_SCRIPTS := flow/common.tcl flow/config.mk $(FUNC_SDC)

# Stages follow the content of their scripts and settings, not their dates:
# each stage depends on a stamp that is rewritten only when that changes.
STAMP_DIR := $(BUILD_DIR)/stamps
STAMP     := scripts/content_stamp.sh

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha: FORCE
	@$(STAMP) $@ $(STAMP_$*)

.PHONY: all libs synth floorplan scan pdn place cts grt route eco final gds scan-chains scan-sim fourstate \
 test-scan-sim test-fourstate clock-tree check-targets test-clock-tree test-check-targets \
        own-checks own-tests signoff compare-model test-compare-model model-arcs ref-offset hold-classes grid-trial check-floorplan test-check-floorplan \
        test-flow-guards tests early place-report route-report layout-image power-groups test-power-groups \
        function flow-ci ci clean views bench-test \
        stage-checksums compare-builds test-compare-builds prove-ram-enables

all: place check-floorplan

# ------------------------------------------------------------------------------
# Run-time library copies
# ------------------------------------------------------------------------------
$(LIB_CACHE)/%.lib: $(NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_CACHE)/%.lib: $(NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

libs: $(SLOW_LIBS) $(FAST_LIBS)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# The clock-gated netlist is the default. SYNTH_SCRIPT=flow/synth.tcl gives
# the netlist without synthesis clock gating of the frozen RTL (runs 6 to 13),
# in a build folder of its own.
SYNTH_SCRIPT ?= flow/synth_gated.tcl
# The stamp names every RTL file in order, so design.json itself stays out of
# it, and a change to its bench list rebuilds no stage.
STAMP_synth := SYNTH_SCRIPT=$(SYNTH_SCRIPT) -- $(RTL_FILES) $(SYNTH_SCRIPT) flow/config.mk
synth: $(NETLIST)
$(NETLIST): $(STAMP_DIR)/synth.sha $(SLOW_LIBS)
	@mkdir -p $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/1_synth.log -c $(SYNTH_SCRIPT)
	@cat $(BUILD_DIR)/reports/synth_cells.txt

floorplan: $(BUILD_DIR)/floorplan.odb
STAMP_floorplan := THREADS=$(THREADS) -- flow/floorplan.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/floorplan.odb: $(NETLIST) $(STAMP_DIR)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

scan: $(BUILD_DIR)/scan.odb
STAMP_scan := THREADS=$(THREADS) -- flow/scan_replace.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb $(STAMP_DIR)/scan.sha
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOG_DIR)/3_scan.log

pdn: $(BUILD_DIR)/pdn.odb
STAMP_pdn := THREADS=$(THREADS) -- flow/pdn.tcl flow/pdn_grid.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb $(STAMP_DIR)/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/4_pdn.log

STAMP_global_place := THREADS=$(THREADS) -- flow/global_place.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb $(STAMP_DIR)/global_place.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/5_global_place.log

STAMP_scan_chains := THREADS=$(THREADS) -- flow/scan_stitch.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/scan_chains.odb: $(BUILD_DIR)/global_place.odb $(STAMP_DIR)/scan_chains.sha
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOG_DIR)/6_scan_stitch.log

place: $(BUILD_DIR)/placed.odb
STAMP_placed := THREADS=$(THREADS) -- flow/detail_place.tcl flow/report_place.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/scan_chains.odb $(STAMP_DIR)/placed.sha
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/7_detail_place.log

cts: $(BUILD_DIR)/cts.odb
STAMP_cts := THREADS=$(THREADS) CLOCK_GATE_SPLIT=$(CLOCK_GATE_SPLIT) CLOCK_LEAF_TRIM=$(CLOCK_LEAF_TRIM) -- flow/cts.tcl flow/clock_slew.tcl \
  flow/clock_gates.tcl flow/scan_reorder.tcl flow/report_place.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(STAMP_DIR)/cts.sha $(FAST_LIBS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/8_cts.log

grt: $(BUILD_DIR)/grt.odb
STAMP_grt := THREADS=$(THREADS) -- flow/global_route.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/cts.odb $(STAMP_DIR)/grt.sha
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/9_global_route.log

# The router holds each batch of up to 1,024 clip workers at once, and with
# the C library's allocator the freed memory of one batch stayed with the
# process: run 17 peaked at 47.6 GB on a 48 GB machine. jemalloc (Debian
# package libjemalloc2) hands it back between batches. It is loaded for the
# route stage only: an ECO repair session under it stopped on a segmentation
# fault inside the timer's path search (run 18). Freed pages go back to the
# system at once rather than after jemalloc's default 10 s: on run 19's global
# route database the router's peak fell from 43.1 to 41.4 GB, and it wrote the
# same routed database, byte for byte.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
JEMALLOC_CONF := dirty_decay_ms:0,muzzy_decay_ms:0
ROUTE_ALLOCATOR = $(if $(wildcard $(JEMALLOC)),LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=$(JEMALLOC_CONF),$(error $(JEMALLOC) is missing: install libjemalloc2))

route: $(BUILD_DIR)/routed.odb
STAMP_routed := ROUTE_THREADS=$(ROUTE_THREADS) ALLOCATOR=jemalloc MALLOC_CONF=$(JEMALLOC_CONF) -- flow/detail_route.tcl \
  $(STAGE_SCRIPTS)
$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/grt.odb $(STAMP_DIR)/routed.sha
	$(ROUTE_ALLOCATOR) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/10_detail_route.log

# The ECO times SS, TT and FF, as sign-off does, on copies of the libraries
# whose clock gates pass the clock without a condition. OpenSTA passes no edge
# through a gate whose enable is held at 1, which left the registers behind
# every gate untimed in the test modes.
TYPICAL_NAMES := $(subst _SS_,_TT_,$(SLOW_NAMES))
ECO_LIB_CACHE := $(BUILD_DIR)/lib_eco
export ECO_SLOW_LIBS    := $(addprefix $(ECO_LIB_CACHE)/,$(SLOW_NAMES))
export ECO_TYPICAL_LIBS := $(addprefix $(ECO_LIB_CACHE)/,$(TYPICAL_NAMES))
export ECO_FAST_LIBS    := $(addprefix $(ECO_LIB_CACHE)/,$(FAST_NAMES))

$(ECO_LIB_CACHE)/%.lib: $(LIB_CACHE)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;s/when : "(ENA) + (!ENA \* SE)";//;}' $< > $@

# ECO_HOLD=0 leaves hold misses unrepaired, so that no detailed route follows
ECO_HOLD ?= 1
export ECO_HOLD
eco: $(BUILD_DIR)/eco.odb
# ECO_ROUNDS bounds the repair rounds, each with its own detailed route
ECO_ROUNDS ?= 2
export ECO_ROUNDS
# Margins of the ECO's repair, set here rather than in flow/config.mk (whose
# content every stage's stamp covers), so that they stamp this stage alone. A repaired
# path loses slack when its nets are routed: run 15's round met +5.0 ps of
# setup and hold on its estimate and read -11.4 ps setup and -2.9 ps hold at
# the same endpoints' groups once routed and extracted.
ECO_SETUP_MARGIN := 15
ECO_HOLD_MARGIN  := 8
# The first round swaps flavours only and keeps every wire, so its timing is
# that of the final layout, and the sign-off extraction differs from it by
# 0.6 ps or less (run 15). The setup margin is the sign-off aim of +12 ps with
# 2 ps beside it: at 3 ps, candidate build A (run 21) signed off at +3.3 ps
# after 6 swaps to SL; at 14 ps the round swapped 12 cells and read +15.1 ps on
# that layout.
ECO_VT_SETUP_MARGIN := 14
ECO_VT_HOLD_MARGIN  := 2
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_VT_SETUP_MARGIN ECO_VT_HOLD_MARGIN
STAMP_eco := ECO_HOLD=$(ECO_HOLD) ECO_ROUNDS=$(ECO_ROUNDS) ROUTE_THREADS=$(ROUTE_THREADS) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) \
  -- flow/eco.tcl flow/extract.tcl \
  flow/eco_modes.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_finish.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/routed.odb $(STAMP_DIR)/eco.sha $(ECO_SLOW_LIBS) $(ECO_TYPICAL_LIBS) \
                      $(ECO_FAST_LIBS)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/11_eco.log

final: $(BUILD_DIR)/final.odb
STAMP_final := THREADS=$(THREADS) -- flow/finish.tcl flow/report_place.tcl $(STAGE_SCRIPTS)
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb $(STAMP_DIR)/final.sha
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/12_finish.log

# GDS streamed by KLayout with the platform's layer map. The macros have no
# layout, so their cells stay empty.
KLAYOUT_TECH := $(BUILD_DIR)/klayout.lyt
CELL_GDS     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

STAMP_klayout := -- flow/config.mk
$(KLAYOUT_TECH): $(STAMP_DIR)/klayout.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR)

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/13_gds.log

# Liberty models of the block and its pin order. Each mode and corner is
# modelled in a session of its own, because with both corners loaded the fast
# model takes the slow corner's clock-to-output. A session writes the model of
# each check that the corner is signed off for: setup and hold at SS, hold at
# FF.
VIEW_MODES  := func shift mbist
MODEL_FILES := $(foreach mode,$(VIEW_MODES),$(addprefix $(DESIGN)_$(mode)_,ss_setup.lib ss_hold.lib ff_hold.lib))
MODE_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)
VIEW_FILES := $(DESIGN).v $(DESIGN)_power.v $(DESIGN).lef $(DESIGN).spef $(MODEL_FILES) $(DESIGN)_pin_order.csv \
              $(MODE_SDC_FILES) $(DESIGN).scan_chains

views: $(BUILD_DIR)/final.odb flow/timing_model.tcl flow/pin_order.tcl flow/mode_sdc.tcl $(SLOW_LIBS) $(FAST_LIBS) \
       $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS)
	@mkdir -p $(LOG_DIR)
	rm -f $(addprefix $(BUILD_DIR)/views/,$(MODEL_FILES) $(MODE_SDC_FILES) $(DESIGN)_pin_order.csv $(DESIGN)_ss.lib \
	  $(DESIGN)_ff.lib)
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) flow/timing_model.tcl 2>&1 \
	      | tee $(LOG_DIR)/14_timing_model_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	$(OPENROAD) flow/pin_order.tcl 2>&1 | tee $(LOG_DIR)/14_pin_order.log
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(LOG_DIR)/14_sdc_$$mode.log || exit 1; \
	done
	$(MAKE) scan-chains DFT_DB=$(BUILD_DIR)/final.odb
	@for file in $(VIEW_FILES); do \
	  if [ ! -s $(BUILD_DIR)/views/$$file ]; then echo "FAIL view $$file is missing or empty"; exit 1; fi; \
	done
	@echo "Views: $(words $(VIEW_FILES)) files in $(BUILD_DIR)/views"

# The Liberty models against the block's own timing at its ports. Each mode
# and corner takes one session on the block, and each model one on the model
# with the figures of its own check. It is a report, and the views do not wait
# for it.
MODEL_COMPARE_DIR ?= $(BUILD_DIR)/model_compare
export MODEL_COMPARE_DIR

# Timing model comparison: interfaces by port prefix, tolerance in ps. Kept
# here, since every stage's stamp covers flow/config.mk.
export MODEL_COMPARE_PREFIXES := tm_ cls_ mtx_ mrx_ test_
export MODEL_TOLERANCE        := 5

compare-model: $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS)
	@mkdir -p $(MODEL_COMPARE_DIR)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    tag=$$([ $$corner = slow ] && echo ss || echo ff); \
	    checks=$$([ $$corner = slow ] && echo "setup hold" || echo hold); \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner COMPARE_SIDE=block $(OPENROAD) flow/compare_model.tcl \
	      > $(MODEL_COMPARE_DIR)/block_$${mode}_$$tag.log 2>&1 \
	      || { tail -3 $(MODEL_COMPARE_DIR)/block_$${mode}_$$tag.log; status=1; continue; }; \
	    for check in $$checks; do \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner MODEL_CHECK=$$check COMPARE_SIDE=model \
	        $(OPENROAD) flow/compare_model.tcl 2>&1 | tee $(MODEL_COMPARE_DIR)/model_$${mode}_$${tag}_$$check.log \
	        | grep -E '^(PASS|FAIL|FLOW FAIL|Table)' || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# The comparison must fail on each planted fault, naming the figure: a func
# setup model at SS whose tm_valid setup (data rising) is 20 ps later than
# written, and a func hold model at FF that carries the latest clock to
# output, as the single model of release 1.0 did. Both reuse the block
# figures of compare-model.
MODEL_FAULT_DIR := $(MODEL_COMPARE_DIR)/fault

test-compare-model:
	@mkdir -p $(MODEL_FAULT_DIR)
	cp $(MODEL_COMPARE_DIR)/block_func_ss.tsv $(MODEL_COMPARE_DIR)/wrapper_func_ss.v \
	  $(MODEL_COMPARE_DIR)/block_func_ff.tsv $(MODEL_COMPARE_DIR)/wrapper_func_ff.v $(MODEL_FAULT_DIR)/
	awk 'index($$0, "pin(\"tm_valid\")") {pin = 1} pin && /setup_rising/ {setup = 1} \
	  setup && /values\(/ {split($$0, part, "\""); $$0 = part[1] "\"" sprintf("%.5f", part[2] + 20) "\"" part[3]; \
	  pin = 0; setup = 0} {print}' $(BUILD_DIR)/views/$(DESIGN)_func_ss_setup.lib \
	  > $(MODEL_FAULT_DIR)/$(DESIGN)_func_ss_setup.lib
	@diff $(BUILD_DIR)/views/$(DESIGN)_func_ss_setup.lib $(MODEL_FAULT_DIR)/$(DESIGN)_func_ss_setup.lib || true
	@if VIEW_MODE=func VIEW_CORNER=slow MODEL_CHECK=setup COMPARE_SIDE=model MODEL_COMPARE_DIR=$(MODEL_FAULT_DIR) \
	    MODEL_COMPARE_LIB=$(MODEL_FAULT_DIR)/$(DESIGN)_func_ss_setup.lib $(OPENROAD) flow/compare_model.tcl \
	    > $(MODEL_FAULT_DIR)/model_func_ss_setup.log 2>&1; then \
	  echo "FAIL shifted_setup: the comparison passed"; \
	  exit 1; \
	fi; \
	if ! grep -q "^FAIL model_difference tm_valid setup_rise " $(MODEL_FAULT_DIR)/model_func_ss_setup.log; then \
	  echo "FAIL shifted_setup: the comparison did not report tm_valid setup_rise"; \
	  exit 1; \
	fi; \
	grep "^FAIL model_difference tm_valid " $(MODEL_FAULT_DIR)/model_func_ss_setup.log; \
	echo "PASS shifted_setup: caught as tm_valid setup_rise"
	@if VIEW_MODE=func VIEW_CORNER=fast MODEL_CHECK=hold COMPARE_SIDE=model MODEL_COMPARE_DIR=$(MODEL_FAULT_DIR) \
	    MODEL_COMPARE_LIB=$(BUILD_DIR)/timing_model/func/$(DESIGN)_func_ff_latest.lib $(OPENROAD) \
	    flow/compare_model.tcl > $(MODEL_FAULT_DIR)/model_func_ff_hold.log 2>&1; then \
	  echo "FAIL latest_output: the comparison passed"; \
	  exit 1; \
	fi; \
	if ! grep -q "^FAIL model_difference tm_ready clk_to_out_min_rise " $(MODEL_FAULT_DIR)/model_func_ff_hold.log; then \
	  echo "FAIL latest_output: the comparison did not report tm_ready clk_to_out_min_rise"; \
	  exit 1; \
	fi; \
	grep "^FAIL model_difference tm_ready " $(MODEL_FAULT_DIR)/model_func_ff_hold.log; \
	echo "PASS latest_output: caught as tm_ready clk_to_out_min_rise, $$(grep -c '^FAIL model_difference' \
	  $(MODEL_FAULT_DIR)/model_func_ff_hold.log) figures off"

# The integration notes' table of the func models' worst arcs by interface,
# drawn from the model figures of compare-model (run that first).
model-arcs:
	python3 scripts/model_arcs.py $(MODEL_COMPARE_DIR)

# Hold cells of a stage database from the clock tree on, classed by the first
# endpoint behind them, with the FF hold path into each endpoint and every
# register's clock arrival (specification, section 8.1). It reads the stage's
# database as it stands and builds nothing.
HOLD_STAGE ?= cts
HOLD_DIR   ?= $(BUILD_DIR)/hold_classes_$(HOLD_STAGE)
HOLD_SPEF  ?=
hold-classes: $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(HOLD_DIR)
	HOLD_DB=$(BUILD_DIR)/$(HOLD_STAGE).odb HOLD_DIR=$(HOLD_DIR) HOLD_SPEF=$(HOLD_SPEF) $(OPENROAD) scripts/hold_classes.tcl \
	  > $(HOLD_DIR)/hold_classes.log 2>&1 || { tail -5 $(HOLD_DIR)/hold_classes.log; exit 1; }
	python3 scripts/hold_classes.py $(HOLD_DIR)

# A finished layout with its power grid built anew for a static drop trial of
# the grid settings (GRID_TRIAL_IN to GRID_TRIAL_OUT). The database serves the
# drop analysis only: new straps may cross signal wires.
grid-trial:
	GRID_TRIAL_IN=$(GRID_TRIAL_IN) GRID_TRIAL_OUT=$(GRID_TRIAL_OUT) $(OPENROAD) scripts/grid_trial.tcl

# How far the resolved constraints' reference register lies from the mean
# clock arrival, each mode at both corners, on the final layout and its SPEF.
ref-offset: $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) scripts/ref_offset.tcl \
	      > $(LOG_DIR)/ref_offset_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(REF_OFFSET|FLOW FAIL)' $(LOG_DIR)/ref_offset_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-floorplan: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/scan.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# The check must fail on each planted fault, with the miss that names it
FLOORPLAN_FAULTS := rotated:macro_orientation moved_pin:pin_sides

test-check-floorplan: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/scan.odb
	@for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; \
	  miss=$${entry#*:}; \
	  FAULT=$$fault $(OPENROAD) tests/floorplan_faults.tcl > $(LOG_DIR)/fault_$$fault.log 2>&1 || exit 1; \
	  if CHECK_DB=$(BUILD_DIR)/tests/$$fault.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(LOG_DIR)/check_$$fault.log 2>&1; then \
	    echo "FAIL $$fault: the floorplan check passed"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$miss " $(LOG_DIR)/check_$$fault.log; then \
	    echo "FAIL $$fault: the floorplan check did not report $$miss"; \
	    exit 1; \
	  fi; \
	  grep "^FAIL $$miss " $(LOG_DIR)/check_$$fault.log; \
	  echo "PASS $$fault: caught as $$miss"; \
	done

# Each stop check of the flow must end the run on its planted fault, naming it
FLOW_GUARDS := unmatched:u_missing_unit unconstrained:tm_ready unbudgeted:tm_valid macro:R180 \
               supply:unconnected

test-flow-guards: $(BUILD_DIR)/scan.odb $(BUILD_DIR)/pdn.odb
	@for entry in $(FLOW_GUARDS); do \
	  guard=$${entry%%:*}; \
	  cause=$${entry#*:}; \
	  if GUARD=$$guard $(OPENROAD) tests/flow_guards.tcl > $(LOG_DIR)/guard_$$guard.log 2>&1; then \
	    echo "FAIL $$guard: the flow did not stop"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "^FLOW FAIL" $(LOG_DIR)/guard_$$guard.log || ! grep -q "$$cause" $(LOG_DIR)/guard_$$guard.log; then \
	    echo "FAIL $$guard: the run ended without a flow stop on $$cause"; \
	    tail -5 $(LOG_DIR)/guard_$$guard.log; \
	    exit 1; \
	  fi; \
	  echo "PASS $$guard: $$(grep -m1 "$$cause" $(LOG_DIR)/guard_$$guard.log)"; \
	done

# The clamp and session RAMs' write enables never rise without their chip
# enables, and every BIST access comes with its select, so a functional chip
# enable held high only adds reads that nothing samples (mutant 15, run 24).
prove-ram-enables:
	tests/formal/prove_ram_enables.sh $(BUILD_DIR)/formal

tests: test-check-floorplan test-flow-guards test-compare-builds prove-ram-enables

early: $(BUILD_DIR)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/placed.odb

# ------------------------------------------------------------------------------
# Scan chains, scan shift and four-state simulation
# ------------------------------------------------------------------------------
DFT_DIR     := build/dft
DFT_DB      ?= $(BUILD_DIR)/final.odb
DFT_NETLIST := $(DFT_DIR)/$(notdir $(basename $(DFT_DB))).v
SCAN_CHAINS_FILE := $(BUILD_DIR)/views/$(DESIGN).scan_chains

scan-chains: $(SLOW_LIBS)
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(DFT_DB) SCAN_CHAINS_OUT=$(SCAN_CHAINS_FILE) $(OPENROAD) scripts/write_scan_chains.tcl 2>&1 | tee $(LOG_DIR)/scan_chains.log

$(DFT_NETLIST): $(DFT_DB) tests/scan/write_netlist.tcl
	CHECK_DB=$(DFT_DB) NETLIST_OUT=$@ $(OPENROAD) tests/scan/write_netlist.tcl

scan-sim: scan-chains $(DFT_NETLIST)
	tests/scan/scan_sim.sh $(DFT_NETLIST) $(SCAN_CHAINS_FILE) $(DFT_DIR)/scan 2>&1 | tee $(LOG_DIR)/scan_sim.log

fourstate: $(DFT_NETLIST) $(SLOW_LIBS)
	@mkdir -p $(LOG_DIR)
	tests/fourstate/fourstate.sh $(DFT_NETLIST) $(DFT_DIR)/fourstate 2>&1 | tee $(LOG_DIR)/fourstate.log

# Planted faults: a cut and a swapped scan input, a wrong polarity entry, a cut
# reset term
test-scan-sim: scan-chains
	OPENROAD="$(OPENROAD)" tests/scan/test_scan_sim.sh $(DFT_DB) $(SCAN_CHAINS_FILE) $(DFT_DIR)/test_scan_sim

test-fourstate: $(SLOW_LIBS)
	OPENROAD="$(OPENROAD)" tests/fourstate/test_fourstate.sh $(DFT_DB) $(DFT_DIR)/test_fourstate

# ------------------------------------------------------------------------------
# Clock tree and targets of the final layout
# ------------------------------------------------------------------------------
clock-tree: $(BUILD_DIR)/final.odb
	$(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(LOG_DIR)/clock_tree.log

check-targets: $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan.odb
	$(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(LOG_DIR)/check_targets.log

# The clock tree check must fail on each planted fault, naming its miss. The
# copies take estimated parasitics, except bare_net, which brings its SPEF.
CLOCK_FAULTS := weak_leaf crowded_leaf open_clock bare_net

test-clock-tree: $(BUILD_DIR)/final.odb
	@for fault in $(CLOCK_FAULTS); do \
	  FAULT=$$fault $(OPENROAD) tests/clock_faults.tcl > $(LOG_DIR)/fault_$$fault.log 2>&1 || exit 1; \
	  miss=$$(sed -n 's/^Expected miss: //p' $(LOG_DIR)/fault_$$fault.log); \
	  report=$(BUILD_DIR)/tests/$$fault/clock_tree_func_slow.txt; \
	  if CHECK_PENDING=/dev/null CHECK_DB=$(BUILD_DIR)/tests/$$fault.odb CHECK_SPEF=$(BUILD_DIR)/tests/$$fault.spef \
	      CLOCK_TREE_ESTIMATE=1 CLOCK_TREE_REPORTS=$(BUILD_DIR)/tests/$$fault CLOCK_TREE_MODE=func CLOCK_TREE_CORNER=slow \
	      $(OPENROAD) scripts/clock_tree_report.tcl > $(LOG_DIR)/check_$$fault.log 2>&1; then \
	    echo "FAIL $$fault: the clock tree check passed"; \
	    exit 1; \
	  fi; \
	  if ! grep -sqF "FAIL $$miss" $(LOG_DIR)/check_$$fault.log $$report; then \
	    echo "FAIL $$fault: the clock tree check did not report $$miss"; \
	    exit 1; \
	  fi; \
	  echo "PASS $$fault: caught as $$(grep -h -m1 -F "FAIL $$miss" $$report)"; \
	done

# The target check must fail on each planted fault, with the miss that names it
TARGET_FAULTS := signal_on_m8:signal_layers slvt_heavy:slvt_pct

test-check-targets: $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan.odb
	@for entry in $(TARGET_FAULTS); do \
	  fault=$${entry%%:*}; \
	  miss=$${entry#*:}; \
	  FAULT=$$fault $(OPENROAD) tests/target_faults.tcl > $(LOG_DIR)/fault_$$fault.log 2>&1 || exit 1; \
	  if CHECK_PENDING=/dev/null CHECK_DB=$(BUILD_DIR)/tests/$$fault.odb $(OPENROAD) scripts/check_targets.tcl \
	      > $(LOG_DIR)/check_$$fault.log 2>&1; then \
	    echo "FAIL $$fault: the target check passed"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$miss " $(LOG_DIR)/check_$$fault.log; then \
	    echo "FAIL $$fault: the target check did not report $$miss"; \
	    exit 1; \
	  fi; \
	  grep "^FAIL $$miss " $(LOG_DIR)/check_$$fault.log; \
	  echo "PASS $$fault: caught as $$miss"; \
	done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
SIGNOFF_JOBS  ?= 6
# The run's main figures go to runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?= --record
OWN_LOGS     := $(LOG_DIR)/own

# The project's own checks, each against its row in signoff/pending
own-checks: $(BUILD_DIR)/final.odb
	@status=0; \
	scripts/own_check.sh scan_chains $(OWN_LOGS)/scan_chains.log $(MAKE) scan-chains || status=1; \
	scripts/own_check.sh scan_shift $(OWN_LOGS)/scan_shift.log $(MAKE) scan-sim || status=1; \
	scripts/own_check.sh four_state $(OWN_LOGS)/four_state.log $(MAKE) fourstate || status=1; \
	scripts/own_check.sh clock_tree $(OWN_LOGS)/clock_tree.log $(MAKE) clock-tree || status=1; \
	scripts/own_check.sh targets $(OWN_LOGS)/targets.log $(MAKE) check-targets || status=1; \
	exit $$status

# Every level from a clean checkout to GDS, the whole sign-off run and the
# project's own checks beside it. The run's verdict and the checks' misses both
# fail it.
signoff: $(BUILD_DIR)/final.gds views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(LOG_DIR)/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-tests || status=1; \
	wait $$run || status=1; \
	cat $(LOG_DIR)/signoff_run.log; \
	exit $$status

# The own checks' planted faults, on copies of the final layout
own-tests: $(BUILD_DIR)/final.odb
	$(MAKE) test-scan-sim test-fourstate test-clock-tree test-check-targets

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Checksums of every stage database, and their comparison with another build
# of the same commit (make compare-builds OTHER_CHECKSUMS=path)
STAGE_CHECKSUMS ?= $(BUILD_DIR)/reports/stage_checksums.txt
OTHER_CHECKSUMS ?=

stage-checksums:
	scripts/stage_checksums.sh $(BUILD_DIR) $(STAGE_CHECKSUMS)

compare-builds: stage-checksums
	@[ -n "$(OTHER_CHECKSUMS)" ] || { echo "FAIL OTHER_CHECKSUMS is not set"; exit 1; }
	scripts/compare_builds.sh $(STAGE_CHECKSUMS) $(OTHER_CHECKSUMS)

# The comparison must fail on a copy whose detailed placement differs
test-compare-builds: $(BUILD_DIR)/placed.odb stage-checksums
	@mkdir -p $(BUILD_DIR)/tests
	sed 's/^\(placed.odb  *\)[0-9a-f]\{8\}/\100000000/' $(STAGE_CHECKSUMS) > $(BUILD_DIR)/tests/stage_checksums_moved.txt
	@if scripts/compare_builds.sh $(STAGE_CHECKSUMS) $(BUILD_DIR)/tests/stage_checksums_moved.txt \
	    > $(BUILD_DIR)/tests/compare_builds.log; then \
	  echo "FAIL moved_placement: the comparison passed"; exit 1; \
	fi
	@grep -q "^FAIL placed.odb: " $(BUILD_DIR)/tests/compare_builds.log || \
	  { echo "FAIL moved_placement: the comparison did not name placed.odb"; exit 1; }
	@echo "PASS moved_placement: caught as $$(grep '^FAIL placed.odb' $(BUILD_DIR)/tests/compare_builds.log)"

place-report: $(BUILD_DIR)/placed.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOG_DIR)/8_congestion.log

route-report: $(BUILD_DIR)/routed.odb
	$(OPENROAD) flow/report_route.tcl 2>&1 | tee $(LOG_DIR)/10_route_report.log

# The layout picture of a stage database: make layout-image IMAGE_STAGE=grt
IMAGE_STAGE ?= placed

layout-image: $(BUILD_DIR)/$(IMAGE_STAGE).odb
	IMAGE_STAGE=$(IMAGE_STAGE) $(OPENROAD) flow/layout_image.tcl > $(LOG_DIR)/layout_image.log 2>&1
	$(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/reports/layout_boxes.txt $(BUILD_DIR)/reports/$(IMAGE_STAGE).png

# Power of the sign-off workload by group. SIGNOFF_OUT is the folder of the
# sign-off run (make signoff writes build/signoff/chilaw_mtu), whose power
# check leaves each instance's figure in power/instances.tsv. The clock cells
# are traced on the final layout of BUILD_DIR.
SIGNOFF_OUT    ?= build/signoff/$(DESIGN)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
POWER_REPORTS  ?= $(BUILD_DIR)/reports

power-groups: $(SLOW_LIBS)
	@mkdir -p $(POWER_REPORTS)
	CHECK_DB=$(BUILD_DIR)/final.odb CLOCK_CELLS_OUT=$(POWER_REPORTS)/clock_cells.txt \
	  $(OPENROAD) flow/clock_cells.tcl 2>&1 | tee $(POWER_REPORTS)/clock_cells.log
	python3 scripts/power_groups.py $(SIGNOFF_OUT) $(POWER_REPORTS)/clock_cells.txt $(SIGNOFF_CONFIG) \
	  "$$(sed -n 's/^Layout instances *//p' $(POWER_REPORTS)/clock_cells.log)" | tee $(POWER_REPORTS)/power_groups.txt

# The grouping must fail on each planted fault in a copy of the run's folder:
# a table cut within a line, a table cut at a line end (its second half holds
# only fill without power), a figure that is not a number, a row with its
# figures doubled, a clock cell that the table lacks, and no table
test-power-groups:
	tests/power_faults.sh $(SIGNOFF_OUT) $(POWER_REPORTS)/clock_cells.txt $(SIGNOFF_CONFIG) \
	  "$$(sed -n 's/^Layout instances *//p' $(POWER_REPORTS)/clock_cells.log)" $(POWER_REPORTS)/tests

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Function checks of the sign-off command, beside the flow (make -j2 ci)
SIGNOFF_FUNCTION_OUT := build/signoff-function

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION_OUT) -j 5

# One testbench test by name, also those outside the sign-off runs
# (make bench-test TEST=bist_sequence)
BENCH_DIR   := $(BUILD_DIR)/bench
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TEST        ?= bist_sequence
TEST_ARGS   ?=

$(BENCH_DIR)/obj/bench: $(RTL_FILES) $(BENCH_FILES) models/fakeram_256x64.v models/fakeram7_64x256.v \
                        tests/models/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module chilaw_mtu_tb --Mdir $(BENCH_DIR)/obj -o bench \
	  models/fakeram_256x64.v models/fakeram7_64x256.v tests/models/ICGx1_ASAP7_75t_R.v \
	  $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

bench-test: $(BENCH_DIR)/obj/bench
	$(BENCH_DIR)/obj/bench +test=$(TEST) $(TEST_ARGS) +period_ns=0.833 | tee $(BENCH_DIR)/$(TEST).log
	@grep -q "^BENCH PASS" $(BENCH_DIR)/$(TEST).log

# The flow steps each take the whole thread budget, so they run one after
# another, beside the function checks
flow-ci:
	$(MAKE) -j1 place check-floorplan tests early

ci: function flow-ci

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/reports $(BUILD_DIR)/logs $(BUILD_DIR)/*.odb $(BUILD_DIR)/tests \
	  $(BUILD_DIR)/views $(BUILD_DIR)/timing_model $(BUILD_DIR)/model_compare $(BUILD_DIR)/*.def $(BUILD_DIR)/*.gds $(DFT_DIR)
