# Giau-PACD build

# The macro, chosen by VARIANT: empty for giau_pacd (SURV = 1, the released macro) or s2 for the
# derivative giau_pacd_s2 (SURV = 2, 32 paths), which has its own top, file list, floorplan, pins,
# sign-off configuration, build folder and reports. Both use the same constraints and stage scripts.
VARIANT ?=

# Speed grade of giau_pacd, chosen by GRADE: 1g10 (core_clk 909 ps, the default) or 1g25 (core_clk
# 800 ps). Each grade has its own build folder, sign-off name and reports, and the same RTL, outline
# and pins. The derivative has the 1g10 grade alone. SLVT_CAP_PCT bounds the SLVT cells that timing
# repair may use, below the specification's 28%; SLVT_CAP_PCT=0 on the command line bars them.
GRADE ?= 1g10
ifeq ($(VARIANT),)
DESIGN_NAME = giau_pacd
RTL_LIST = rtl/files.f
FLOORPLAN_SCRIPT = flow/floorplan.tcl
PIN_SCRIPT = flow/pin_map.tcl
SIGNOFF_CONFIG = signoff/giau_pacd.toml
DESIGN_JSON = design.json
unexport CLOCK_TREE_VT
ifeq ($(GRADE),1g10)
CORE_PERIOD_PS = 909
SIGNOFF_NAME = giau_pacd
SLVT_CAP_PCT = 20
else ifeq ($(GRADE),1g25)
CORE_PERIOD_PS = 800
SIGNOFF_NAME = giau_pacd-1g25
SLVT_CAP_PCT = 20
else
$(error GRADE is 1g10 or 1g25, not '$(GRADE)')
endif
GRADE_SETTINGS = GRADE=$(GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS) SLVT_CAP_PCT=$(SLVT_CAP_PCT)
SIGNOFF_DEFS = -D grade=$(GRADE) -D name=$(SIGNOFF_NAME)
REPORTS_DIR = build/reports/$(GRADE)
else ifeq ($(VARIANT),s2)
ifneq ($(GRADE),1g10)
$(error the derivative giau_pacd_s2 has the 1g10 grade alone, not '$(GRADE)')
endif
DESIGN_NAME = giau_pacd_s2
RTL_LIST = rtl/files_s2.f
FLOORPLAN_SCRIPT = flow/floorplan_s2.tcl
PIN_SCRIPT = flow/pin_map_s2.tcl
SIGNOFF_CONFIG = signoff/giau_pacd_s2.toml
DESIGN_JSON = design_s2.json
CORE_PERIOD_PS = 909
SIGNOFF_NAME = giau_pacd_s2
SLVT_CAP_PCT = 20
export CLOCK_TREE_VT = SL
GRADE_SETTINGS = VARIANT=s2 CORE_PERIOD_PS=$(CORE_PERIOD_PS) SLVT_CAP_PCT=$(SLVT_CAP_PCT) CLOCK_TREE_VT=$(CLOCK_TREE_VT)
SIGNOFF_DEFS =
REPORTS_DIR = build/reports/s2
else
$(error VARIANT is empty or s2, not '$(VARIANT)')
endif
# Functional ECO of the chosen macro's layout: the patches in eco/ are applied to a copy of the RTL and
# bench in the ECO's own build folder, the patched RTL is synthesized, and the ECO stage takes the base
# layout's final database onto that netlist. ECO=1 is revision 1 on the released layout, and ECO=2 is
# revision 2 on revision 1's layout. Each ECO'd macro has its own sign-off name, configuration and
# reports, and its base layout is built as before in its own folder.
ECO ?=
ifneq ($(ECO),)
ifeq ($(ECO),1)
BASE_ECO :=
BASE_SUFFIX :=
ECO_SUFFIX := -eco
ECO_RTL_PATCHES := eco/rtl.patch
ECO_BENCH_PATCHES := eco/tb.patch
ECO_PLACES := eco/scan_places.txt
ECO_TESTS := eco/bench_tests.txt
else ifeq ($(ECO),2)
BASE_ECO := 1
BASE_SUFFIX := -eco
ECO_SUFFIX := -eco2
ECO_RTL_PATCHES := eco/rtl.patch eco/revision2/rtl.patch
ECO_BENCH_PATCHES := eco/tb.patch eco/revision2/tb.patch
ECO_PLACES := eco/revision2/scan_places.txt
ECO_TESTS := eco/revision2/bench_tests.txt
else
$(error ECO is empty, 1 or 2, not '$(ECO)')
endif
BASE_DIR := build/$(SIGNOFF_NAME)$(BASE_SUFFIX)
BASE_SIGNOFF_NAME := $(SIGNOFF_NAME)
BASE_RTL_LIST := $(RTL_LIST)
SIGNOFF_NAME := $(SIGNOFF_NAME)$(ECO_SUFFIX)
RTL_LIST := build/$(SIGNOFF_NAME)/rtl/$(notdir $(RTL_LIST))
SIGNOFF_CONFIG := signoff/$(BASE_SIGNOFF_NAME)_$(subst -,,$(ECO_SUFFIX)).toml
SIGNOFF_DEFS := -D base=$(BASE_DIR)
REPORTS_DIR := $(REPORTS_DIR)$(ECO_SUFFIX)
GRADE_SETTINGS += ECO=$(ECO)
endif

# The build folder follows the grade and is never taken from the environment, which a make called
# from another make's recipe inherits with the caller's folder; BUILD_DIR=... on the command line
# still sets it
BUILD_DIR = build/$(SIGNOFF_NAME)
SIGNOFF_DIR = build/signoff/$(SIGNOFF_NAME)
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FUNC = constraints/giau_pacd_func.sdc
SDC_SHIFT = constraints/giau_pacd_shift.sdc

include tools/tools.mk

export DESIGN_NAME BUILD_DIR THREADS PLATFORM_DIR RTL_LIST SDC_FUNC GRADE CORE_PERIOD_PS SLVT_CAP_PCT VARIANT
export SYNTH_DIR = $(BUILD_DIR)

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
STAMP = python3 flow/stamp.py
LAYOUT_SCRIPTS = flow/libraries.tcl flow/scan.tcl tools/tools.mk

.PHONY: synth equiv equiv-final floorplan place early check-floorplan scan-shift FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png

# Synthesis
$(BUILD_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ --list $(RTL_LIST) $(RTL_LIST) $(SDC_FUNC) tools/synth.tcl tools/tools.mk --text "$(SYNTH_RUN)" --text "$(GRADE_SETTINGS)"

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(SYNTH_RUN) 2>&1 | tee $(BUILD_DIR)/1_synth.log

# Equivalence of the synthesized netlist and the RTL
equiv: $(BUILD_DIR)/1_synth.v
	$(EQUIV_RUN) 2>&1 | tee $(BUILD_DIR)/equiv.log

# Floorplan, pins, grid and scan swap
$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOORPLAN_SCRIPT) $(PIN_SCRIPT) flow/pdn.tcl $(LAYOUT_SCRIPTS) --text "$(LAYOUT_RUN)" --text "$(GRADE_SETTINGS)"

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(LAYOUT_RUN) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(BUILD_DIR)/2_floorplan.log

# Placement, scan stitching and design repair
$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/measures.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) --text "$(LAYOUT_RUN)" --text "$(GRADE_SETTINGS)"

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/3_place.log

# Picture of the placement
$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE_PNG=$(abspath $@) \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/3_place.picture.log 2>&1

# Stages after placement
.PHONY: cts global-route route finish gds views
cts: $(BUILD_DIR)/4_cts.odb
global-route: $(BUILD_DIR)/5_global_route.odb
route: $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
VIEW_COPIES = $(addprefix $(BUILD_DIR)/views/$(DESIGN_NAME),.gds .v _func.sdc _shift.sdc)
views: $(foreach corner,ss ff,$(BUILD_DIR)/views/$(DESIGN_NAME)_$(corner).lib $(BUILD_DIR)/views/$(DESIGN_NAME)_$(corner).spef) \
    $(BUILD_DIR)/views/$(DESIGN_NAME).lef $(VIEW_COPIES)

# Clock tree and timing repair
$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/measures.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) --text "$(LAYOUT_RUN)" --text "$(GRADE_SETTINGS)"

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	$(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/4_cts.log

# Global routing and repair on its wires alone, to judge a change before detailed routing
$(BUILD_DIR)/5_global_route.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/measures.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) --text "$(LAYOUT_RUN)" --text "$(GRADE_SETTINGS)"

$(BUILD_DIR)/5_global_route.odb: $(BUILD_DIR)/5_global_route.stamp
	$(LAYOUT_RUN) flow/global_route.tcl 2>&1 | tee $(BUILD_DIR)/5_global_route.log

# Global and detailed routing in one session, from the clock tree's database
$(BUILD_DIR)/5_route.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/global_route.tcl flow/measures.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) --text "$(LAYOUT_RUN)" --text "$(GRADE_SETTINGS)"

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.stamp
	$(LAYOUT_RUN) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/5_route.log

ifeq ($(ECO),)
# Fillers, final database, DEF, netlist and SDC
$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/measures.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) --text "$(LAYOUT_RUN)" --text "$(GRADE_SETTINGS)"

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp
	$(LAYOUT_RUN) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/6_final.log
else
# Patched copies of the RTL and the bench
ECO_SOURCES = $(BUILD_DIR)/sources.stamp
$(ECO_SOURCES): FORCE
	@mkdir -p $(BUILD_DIR)
	@$(STAMP) $@ --list $(BASE_RTL_LIST) $(BASE_RTL_LIST) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES)

$(RTL_LIST): $(ECO_SOURCES)
	rm -rf $(BUILD_DIR)/rtl $(BUILD_DIR)/tb
	mkdir -p $(BUILD_DIR)/rtl $(BUILD_DIR)/tb
	cp rtl/*.sv $(BUILD_DIR)/rtl/
	cp -r tb/. $(BUILD_DIR)/tb/
	for change in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
	    patch --no-backup-if-mismatch -d $(BUILD_DIR) -p1 < $$change || exit 1; \
	done
	sed 's|^rtl/|$(BUILD_DIR)/rtl/|' $(BASE_RTL_LIST) > $@

$(BUILD_DIR)/1_synth.stamp: $(RTL_LIST)

# The base layout's final database, built by the flow as it stands
$(BASE_DIR)/6_final.odb $(BASE_DIR)/6_final.v: FORCE
	$(MAKE) --no-print-directory ECO=$(BASE_ECO) GRADE=$(GRADE) VARIANT=$(VARIANT) $@

# ECO stage: the patched netlist with the base layout's scan chains and clock gates, then the base
# database taken onto it
$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/1_synth.v $(BASE_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/1_synth.v $(BASE_DIR)/6_final.def $(BASE_DIR)/6_final.v flow/eco.tcl scripts/eco_netlist.py \
	    $(ECO_PLACES) $(ECO_NETLIST_SCRIPT) flow/measures.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) \
	    --text "$(LAYOUT_RUN)" --text "$(GRADE_SETTINGS)"

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp
	python3 scripts/eco_netlist.py $(BUILD_DIR)/1_synth.v $(BASE_DIR)/6_final.v --places $(ECO_PLACES) \
	    -o $(BUILD_DIR)/eco_netlist.v 2>&1 | tee $(BUILD_DIR)/eco_netlist.log
	ECO_BASE_DIR=$(BASE_DIR) ECO_NETLIST=$(BUILD_DIR)/eco_netlist.v ECO_NETLIST_SCRIPT=$(ECO_NETLIST_SCRIPT) \
	    $(LAYOUT_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/6_final.log
endif

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.sdc: $(BUILD_DIR)/6_final.odb ;

# Equivalence of the routed netlist and the RTL, with scan shift held off. An ECO'd netlist first gets
# back the synthesized names of the flops that the ECO stage kept under the layout's names.
ifeq ($(ECO),)
equiv-final: $(BUILD_DIR)/6_final.v
	$(EQUIV_FINAL_RUN) 2>&1 | tee $(BUILD_DIR)/equiv_final.log
else
equiv-final: $(BUILD_DIR)/6_final.v
	python3 scripts/eco_renames.py $(BUILD_DIR)/1_synth.v $< -o $(BUILD_DIR)/eco_renames.txt
	EQUIV_RENAMES=$(BUILD_DIR)/eco_renames.txt $(EQUIV_FINAL_RUN) 2>&1 | tee $(BUILD_DIR)/equiv_final.log
endif

# Picture of the routed layout, signal and clock wires without the grid
$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_PNG=$(abspath $@) PICTURE_ROUTED=1 \
	    PICTURE_WIDTH=600 openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/6_final.picture.log 2>&1

.PHONY: picture
picture: $(BUILD_DIR)/6_final.png

# GDS from the final DEF and the cells' layouts; the SRAMs have none and stay black boxes
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_ARGS = --top $(DESIGN_NAME) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram7_64x28,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
    $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    --allow-empty 'fakeram.*'

$(BUILD_DIR)/6_final.gds.stamp: $(BUILD_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/6_final.def flow/gds.py --text "$(KLAYOUT_PYTHON) $(GDS_ARGS)"

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py $(BUILD_DIR)/6_final.def $@ $(GDS_ARGS) 2>&1 | tee $(BUILD_DIR)/6_final.gds.log

# Parasitics and a timing model at each corner, each corner in a session of its own, and the
# abstract with the slow corner
$(BUILD_DIR)/views/ss.stamp $(BUILD_DIR)/views/ff.stamp: $(BUILD_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/views.tcl $(SDC_FUNC) tools/tools.mk --text "$(LAYOUT_RUN)" --text "$(GRADE_SETTINGS)"

$(BUILD_DIR)/views/$(DESIGN_NAME)_%.lib $(BUILD_DIR)/views/$(DESIGN_NAME)_%.spef: $(BUILD_DIR)/views/%.stamp
	VIEW_CORNER=$* $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/views/$*.log

# The slow corner's session writes the abstract too; run it again if the abstract alone is missing
$(BUILD_DIR)/views/$(DESIGN_NAME).lef: $(BUILD_DIR)/views/$(DESIGN_NAME)_ss.lib
	@test -f $@ || { VIEW_CORNER=ss $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/views/ss.log; }

# Merged GDS, final netlist and the constraints of both modes beside them
$(BUILD_DIR)/views/$(DESIGN_NAME).gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/views/$(DESIGN_NAME).v: $(BUILD_DIR)/6_final.v
$(BUILD_DIR)/views/$(DESIGN_NAME).gds $(BUILD_DIR)/views/$(DESIGN_NAME).v:
	@mkdir -p $(@D)
	cp $< $@

# The constraints of each mode, with the grade's core_clk period set at their head
$(BUILD_DIR)/views/$(DESIGN_NAME)_func.sdc: $(SDC_FUNC) FORCE
$(BUILD_DIR)/views/$(DESIGN_NAME)_shift.sdc: $(SDC_SHIFT) FORCE
$(BUILD_DIR)/views/$(DESIGN_NAME)_func.sdc $(BUILD_DIR)/views/$(DESIGN_NAME)_shift.sdc:
	@mkdir -p $(@D)
	{ echo "# Speed grade $(GRADE): core_clk period $(CORE_PERIOD_PS) ps"; \
	  echo "set ::CORE_PERIOD_PS $(CORE_PERIOD_PS)"; echo; cat $<; } > $@

# Timing models, abstract and parasitics of the views against the routed design
.PHONY: check-views
check-views: views
	bash scripts/check_views.sh --views $(BUILD_DIR)/views --def $(BUILD_DIR)/6_final.def

# The 1g25 grade's LEF pins against the 1g10 grade's, which are release 1.0's: both abstracts are
# built where they are missing or stale. The derivative's LEF pins against its pin map.
.PHONY: lef-pins
ifneq ($(ECO),)
lef-pins: $(BUILD_DIR)/views/$(DESIGN_NAME).lef
	$(MAKE) --no-print-directory ECO=$(BASE_ECO) GRADE=$(GRADE) VARIANT=$(VARIANT) $(BASE_DIR)/views/$(DESIGN_NAME).lef
	python3 scripts/compare_lef_pins.py $(BASE_DIR)/views/$(DESIGN_NAME).lef $<
else ifeq ($(VARIANT),s2)
lef-pins: $(BUILD_DIR)/views/$(DESIGN_NAME).lef
	python3 scripts/compare_lef_pins.py --map $(PIN_SCRIPT) $<
else
lef-pins:
	$(MAKE) --no-print-directory GRADE=1g10 BUILD_DIR=build/giau_pacd build/giau_pacd/views/$(DESIGN_NAME).lef
	$(MAKE) --no-print-directory GRADE=1g25 BUILD_DIR=build/giau_pacd-1g25 build/giau_pacd-1g25/views/$(DESIGN_NAME).lef
	python3 scripts/compare_lef_pins.py build/giau_pacd/views/$(DESIGN_NAME).lef build/giau_pacd-1g25/views/$(DESIGN_NAME).lef
endif

# Constraints and taps of the placed design against the limits
early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFS) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_DIR)_early

# Floorplan and scan plan of the placed design
check-floorplan:
	python3 scripts/check_floorplan.py $(BUILD_DIR)/3_place.def --floorplan $(BUILD_DIR)/2_floorplan.def \
	    --limits $(SIGNOFF_CONFIG:.toml=.limits.toml)

# Scan shift through every chain of the laid-out netlist
SCAN_DEF ?= $(BUILD_DIR)/3_place.def
scan-shift:
	bash scripts/scan_shift.sh $(SCAN_DEF)

FORCE:

# Continuous integration, the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Clock tree, threshold share and metric loop reports, on the routed design once there is one, with the
# parasitics of the grade's last sign-off run beside it
REPORT_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.def) $(BUILD_DIR)/3_place.def)
SIGNOFF_SPEF = $(if $(filter $(BUILD_DIR)/6_final.def,$(REPORT_DEF)),$(wildcard $(SIGNOFF_DIR)/parasitics/$(1).spef))
REPORT_SPEF_SS ?= $(call SIGNOFF_SPEF,SS)
REPORT_SPEF_FF ?= $(call SIGNOFF_SPEF,FF)
.PHONY: clock-report slvt-share metric-loop clock-gating ir-paths python-packages

clock-report:
	REPORT_DIR=$(REPORTS_DIR) bash scripts/clock_report.sh $(REPORT_DEF) \
	    $(if $(REPORT_SPEF_SS),--spef-ss $(REPORT_SPEF_SS)) $(if $(REPORT_SPEF_FF),--spef-ff $(REPORT_SPEF_FF))

slvt-share:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/slvt_share.py $(REPORT_DEF) 2>&1 | tee $(REPORTS_DIR)/slvt_share.log

clock-gating:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/clock_gating.py $(BUILD_DIR)/6_final.v $(REPORTS_DIR)/clock_gating.rpt

# Static IR drop of the grade's last sign-off run by metal and via level, along each rail's worst path
ir-paths:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/ir_drop_paths.py $(SIGNOFF_DIR) --def $(BUILD_DIR)/6_final.def --threads 4 \
	    2>&1 | tee $(REPORTS_DIR)/ir_paths.log

# What the SLVT cells cost in leakage and buy in slack, at SS and FF with the grade's sign-off parasitics
.PHONY: slvt-cost
slvt-cost:
	mkdir -p $(REPORTS_DIR)
	for corner in SS FF; do \
	    SLVT_COST_REPORT=$(REPORTS_DIR)/slvt_cost_$$corner.rpt REPORT_CORNER=$$corner REPORT_DEF=$(REPORT_DEF) \
	        REPORT_SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef \
	        openroad -no_splash -threads 4 -exit scripts/slvt_cost.tcl > $(REPORTS_DIR)/slvt_cost_$$corner.log 2>&1 || \
	        { tail -5 $(REPORTS_DIR)/slvt_cost_$$corner.log; exit 1; }; \
	    cat $(REPORTS_DIR)/slvt_cost_$$corner.rpt; \
	done

metric-loop:
	mkdir -p $(REPORTS_DIR)
	METRIC_REPORT=$(REPORTS_DIR)/metric_loop_SS.rpt REPORT_DEF=$(REPORT_DEF) REPORT_SPEF=$(REPORT_SPEF_SS) \
	    openroad -no_splash -threads 4 -exit scripts/metric_loop.tcl 2>&1 | tee $(REPORTS_DIR)/metric_loop_SS.log

# The nets that the grade's sign-off SPEF leaves out, by class, and whether any lies on a timed path
.PHONY: unannotated-nets
unannotated-nets:
	mkdir -p $(REPORTS_DIR)
	UNANNOTATED_REPORT=$(REPORTS_DIR)/unannotated_nets.rpt REPORT_DEF=$(REPORT_DEF) REPORT_SPEF=$(REPORT_SPEF_SS) \
	    openroad -no_splash -threads 4 -exit scripts/unannotated_nets.tcl 2>&1 | tee $(REPORTS_DIR)/unannotated_nets.log

# The metric loop at placement and after the clock tree against the signed-off figure, to show which
# stage gauges a change fairly
.PHONY: stage-loop
stage-loop:
	BUILD_DIR=$(BUILD_DIR) REPORT_DIR=$(REPORTS_DIR) bash scripts/stage_loop.sh

# The Python packages of requirements.txt, installed where one of them does not import
python-packages:
	@python3 -c 'import numpy, scipy, pytest' 2>/dev/null || \
	    python3 -m pip install --quiet --disable-pip-version-check -r requirements.txt
	python3 -c 'import numpy, scipy, pytest'

# Whole sign-off of the grade's layout, then the project's own reports of the targets it does not
# measure. Every target script runs even where one before it fails, and the list of failures ends it.
.PHONY: signoff
SIGNOFF_ARGS ?=
ifeq ($(ECO),)
TARGET_SCRIPTS = clock-report metric-loop unannotated-nets slvt-share check-floorplan clock-gating ir-paths check-views equiv-final scan-shift \
    $(if $(filter 1g25,$(GRADE)),lef-pins) $(if $(filter s2,$(VARIANT)),lef-pins)
else
# The ECO places no released cell again, so the placement's floorplan check stays with the release
TARGET_SCRIPTS = clock-report metric-loop unannotated-nets slvt-share clock-gating ir-paths check-views equiv-final scan-shift lef-pins
ECO_DESIGN = $(BUILD_DIR)/design.json
$(ECO_DESIGN): $(RTL_LIST) $(DESIGN_JSON) $(ECO_TESTS) scripts/eco_design.py
	python3 scripts/eco_design.py $(DESIGN_JSON) $(BUILD_DIR) $(addprefix --tests ,$(ECO_TESTS)) -o $@
endif
signoff: $(BUILD_DIR)/6_final.gds views python-packages $(ECO_DESIGN)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFS) -D layout=$(BUILD_DIR) $(SIGNOFF_ARGS) || failed=" signoff"; \
	for target in $(TARGET_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$target GRADE=$(GRADE) VARIANT=$(VARIANT) ECO=$(ECO) SCAN_DEF=$(BUILD_DIR)/6_final.def \
	        REPORT_SPEF_SS=$(SIGNOFF_DIR)/parasitics/SS.spef REPORT_SPEF_FF=$(SIGNOFF_DIR)/parasitics/FF.spef \
	        || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff target failed:$$failed"; exit 1; fi; \
	echo "signoff target: sign-off and all $(words $(TARGET_SCRIPTS)) target scripts passed"
