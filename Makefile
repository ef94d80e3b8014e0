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
STAGE_SCRIPTS := flow/common.tcl flow/config.mk $(FUNC_SDC) constraints/chilaw_mtu.sdc

.PHONY: all libs synth floorplan scan pdn place check-floorplan test-check-floorplan early clean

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

libs: $(SLOW_LIBS)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) flow/synth.tcl flow/config.mk $(SLOW_LIBS)
	@mkdir -p $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	@cat $(BUILD_DIR)/reports/synth_cells.txt

floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.odb: $(NETLIST) flow/floorplan.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

scan: $(BUILD_DIR)/scan.odb
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb flow/scan_replace.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOG_DIR)/3_scan.log

pdn: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb flow/pdn.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/4_pdn.log

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb flow/global_place.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/5_global_place.log

$(BUILD_DIR)/scan_chains.odb: $(BUILD_DIR)/global_place.odb flow/scan_stitch.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOG_DIR)/6_scan_stitch.log

place: $(BUILD_DIR)/placed.odb
$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/scan_chains.odb flow/detail_place.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/7_detail_place.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-floorplan: $(BUILD_DIR)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/reports $(BUILD_DIR)/logs $(BUILD_DIR)/*.odb $(BUILD_DIR)/tests
