# Giau-PACD build

DESIGN_NAME ?= giau_pacd
BUILD_DIR ?= build/$(DESIGN_NAME)
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_LIST ?= rtl/files.f
SDC_FUNC = constraints/giau_pacd_func.sdc
SDC_SHIFT = constraints/giau_pacd_shift.sdc

include tools/tools.mk

export DESIGN_NAME BUILD_DIR THREADS PLATFORM_DIR RTL_LIST SDC_FUNC
export SYNTH_DIR = $(BUILD_DIR)

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
STAMP = python3 flow/stamp.py
LAYOUT_SCRIPTS = flow/libraries.tcl flow/scan.tcl tools/tools.mk

.PHONY: synth equiv floorplan place early check-floorplan FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png

# Synthesis
$(BUILD_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ --list $(RTL_LIST) $(RTL_LIST) $(SDC_FUNC) tools/synth.tcl tools/tools.mk --text "$(SYNTH_RUN)"

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(SYNTH_RUN) 2>&1 | tee $(BUILD_DIR)/1_synth.log

# Equivalence of the synthesized netlist and the RTL
equiv: $(BUILD_DIR)/1_synth.v
	$(EQUIV_RUN) 2>&1 | tee $(BUILD_DIR)/equiv.log

# Floorplan, pins, grid and scan swap
$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_SCRIPTS) --text "$(LAYOUT_RUN)"

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/2_floorplan.log

# Placement, scan stitching and design repair
$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) --text "$(LAYOUT_RUN)"

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/3_place.log

# Picture of the placement
$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE_PNG=$(abspath $@) \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/3_place.picture.log 2>&1

# Constraints and taps of the placed design against the limits
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD_DIR)/3_place.def

# Floorplan and scan plan of the placed design
check-floorplan:
	python3 scripts/check_floorplan.py $(BUILD_DIR)/3_place.def --floorplan $(BUILD_DIR)/2_floorplan.def

FORCE:

# Continuous integration, the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh
