# Hobby-LL build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE
.DEFAULT_GOAL := place

include tools/tools.mk

# Design and sign-off level: hobby_ll is revision 1 of the base grade, hobby_ll_g12 revision 1 of the
# 1.25 GHz grade of the same top, and hobby_ll_eco1 and hobby_ll_g12_eco1 revision 3 of each grade, laid out
# from a patched copy of the RTL (make/revision.mk). The levels keep the names under which revision 2 was
# made by ECO 1; that ECO's stage (make/eco.mk) runs at the commit of release 1.4 and is not built here.
TOP := hobby_ll
G12 := hobby_ll_g12
ECO_LEVEL := hobby_ll_eco1
G12_ECO_LEVEL := hobby_ll_g12_eco1
ECO_LEVELS := $(ECO_LEVEL) $(G12_ECO_LEVEL)
LEVEL ?= $(TOP)
LEVELS := $(TOP) $(G12) $(ECO_LEVELS)
IS_ECO := $(filter $(ECO_LEVELS),$(LEVEL))
BUILD ?= build/$(LEVEL)
STAGE_DEPTH ?= $(shell sed -n 's/.*parameter int STAGE_DEPTH *= *\([0-9]*\).*/\1/p' rtl/$(TOP).sv)
RTL_RELEASE := rtl/hll_pkg.sv rtl/$(TOP).sv $(sort $(filter-out rtl/hll_pkg.sv,$(wildcard rtl/hll_*.sv)))
TB_RELEASE := $(sort $(wildcard tb/*.sv tb/cells/*.sv))

# The revision 3 levels take a patched copy of the RTL and the testbench each; rtl/ and tb/ stay as released
ECO_SOURCES := $(BUILD)/src
ifneq ($(IS_ECO),)
RTL := $(addprefix $(ECO_SOURCES)/,$(RTL_RELEASE))
CHECK_RTL ?= $(ECO_SOURCES)/rtl
else
RTL := $(RTL_RELEASE)
CHECK_RTL ?= rtl
endif
SDC := constraints/func_f.sdc
SDC_PARTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/levels/$(LEVEL).tcl flow/load.tcl
BACKEND_COMMON := $(FLOW_COMMON) flow/settings_backend.tcl flow/scenes.tcl
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF := $(foreach flavour,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEF := $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_LEF)/$(macro).lef)
export FLOW_HOME STAGE_DEPTH

KEYS := $(BUILD)/keys
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_LIMITS := signoff/$(LEVEL).limits.toml

# Take the level's fast link period from its configuration, which the constraints read
LINK_F_PERIOD_PS := $(shell python3 scripts/level_vars.py $(SIGNOFF_CONFIG) LINK_F_PERIOD_PS)
ifeq ($(LINK_F_PERIOD_PS),)
$(error $(SIGNOFF_CONFIG) gives no LINK_F_PERIOD_PS)
endif
FLOW_LEVEL := $(LEVEL)
export LINK_F_PERIOD_PS FLOW_LEVEL
ECO_SPEF = $(ECO_SIGNOFF)/parasitics/SS.spef
GDS_ALLOW_EMPTY := fakeram_.*|fakeregfile_.*
FLOW_ENV = FLOW_NETLIST=$(BUILD)/synth.v FLOW_SDC=$(SDC) FLOW_SDC_DIR=constraints FLOW_OUT_DIR=$(BUILD)

.PHONY: synth floorplan pdn place cts route eco fill gds views final-picture signoff-full flow-ci check-layout check-layout-faults check-floorplan check-floorplan-faults equiv early picture congestion clean-flow hold-classes clock-slew

# ---------------------------------------------------------------------------
# Layout flow through detailed placement
#
# Each stage has a key file that holds the hashes of its inputs and of the key
# before it. A key is rewritten only when that content changes, so a stage is
# redone after a change of content, never after a mere change of date. Each
# check of a key writes a file of its own, so that two makes that check the
# same key at once (CI's side-by-side steps do) cannot take each other's file.

define content_key
$(KEYS)/$(1).key: $(2) FORCE
	@mkdir -p $(KEYS)
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2) $(3); echo '$(4)'; } > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "key: $(1) changed"; fi
endef

ifeq ($(LEVEL),$(TOP))
$(eval $(call content_key,synth,,$(RTL) tools/synth.tcl $(SDC_PARTS),STAGE_DEPTH=$(STAGE_DEPTH) LINK_F_PERIOD_PS=$(LINK_F_PERIOD_PS) $(SYNTH_SETTINGS)))
else ifeq ($(LEVEL),$(ECO_LEVEL))
$(eval $(call content_key,eco_rtl,,$(RTL_RELEASE) eco/rtl.patch eco/revision3_rtl.patch))
$(eval $(call content_key,eco_tb,,$(TB_RELEASE) eco/tb.patch eco/revision3_tb.patch))
$(eval $(call content_key,synth,$(KEYS)/eco_rtl.key,tools/synth.tcl $(SDC_PARTS),STAGE_DEPTH=$(STAGE_DEPTH) LINK_F_PERIOD_PS=$(LINK_F_PERIOD_PS) $(SYNTH_SETTINGS)))
else ifeq ($(LEVEL),$(G12_ECO_LEVEL))
$(eval $(call content_key,eco_rtl,,$(RTL_RELEASE) eco/rtl.patch eco/revision3_rtl.patch))
$(eval $(call content_key,eco_tb,,$(TB_RELEASE) eco/tb.patch eco/revision3_tb.patch))
$(eval $(call content_key,synth,build/$(ECO_LEVEL)/synth.v,$(SDC_PARTS),LINK_F_PERIOD_PS=$(LINK_F_PERIOD_PS)))
else
$(eval $(call content_key,synth,build/$(TOP)/synth.v,$(SDC_PARTS),LINK_F_PERIOD_PS=$(LINK_F_PERIOD_PS)))
endif
$(eval $(call content_key,floorplan,$(KEYS)/synth.key,flow/floorplan.tcl flow/macros.tcl flow/pin_rows.tcl flow/pins_phy.tcl flow/pins_mesh.tcl flow/pins_west.tcl $(FLOW_COMMON)))
$(eval $(call content_key,pdn,$(KEYS)/floorplan.key,flow/pdn.tcl))
$(eval $(call content_key,scan_swap,$(KEYS)/pdn.key,flow/scan_swap.tcl))
$(eval $(call content_key,global_place,$(KEYS)/scan_swap.key,flow/place_global.tcl))
$(eval $(call content_key,scan_stitch,$(KEYS)/global_place.key,flow/scan_stitch.tcl))
$(eval $(call content_key,detail_place,$(KEYS)/scan_stitch.key,flow/place_detail.tcl))
$(eval $(call content_key,cts,$(KEYS)/detail_place.key,flow/cts.tcl flow/count_cells.tcl $(BACKEND_COMMON) $(SDC_PARTS),LINK_F_PERIOD_PS=$(LINK_F_PERIOD_PS)))
$(eval $(call content_key,route,$(KEYS)/cts.key,flow/route.tcl flow/route_detail.tcl))
ifneq ($(IS_ECO),)
include make/revision.mk
endif
$(eval $(call content_key,eco_parasitics,$(KEYS)/route.key,$(SIGNOFF_LIMITS) $(SDC_PARTS),LINK_F_PERIOD_PS=$(LINK_F_PERIOD_PS)))
$(eval $(call content_key,eco,$(KEYS)/eco_parasitics.key,flow/eco.tcl flow/route_detail.tcl))
$(eval $(call content_key,fill,$(KEYS)/eco.key,flow/fill.tcl))
$(eval $(call content_key,gds,$(KEYS)/fill.key,scripts/def_to_gds.py,$(GDS_ALLOW_EMPTY)))
$(eval $(call content_key,views,$(KEYS)/fill.key,flow/views.tcl flow/timing_view.tcl flow/load_corner.tcl flow/settings.tcl scripts/pin_order.py $(SDC_PARTS),$$(VIEW_TITLE) LINK_F_PERIOD_PS=$(LINK_F_PERIOD_PS)))

# Keep a copy of the RTL as synthesized, which the equivalence check proves the layout against
RTL_COPY := $(addprefix $(BUILD)/rtl/,$(notdir $(RTL)))

ifneq ($(filter $(TOP) $(ECO_LEVEL),$(LEVEL)),)
$(BUILD)/synth.v: $(KEYS)/synth.key $(if $(filter $(ECO_LEVEL),$(LEVEL)),$(ECO_SOURCES)/rtl.applied)
	@echo "synth: STAGE_DEPTH=$(STAGE_DEPTH)"
	rm -rf $(BUILD)/stages $(BUILD)/rtl
	mkdir -p $(BUILD)/rtl
	cp $(RTL) $(BUILD)/rtl/
	$(SYNTHESIZE) $(BUILD) $(STAGE_DEPTH) $(SDC) $(RTL_COPY) 2>&1 | tee $(BUILD)/synth.log
	@head -4 $(BUILD)/synth_results.txt
else ifeq ($(LEVEL),$(G12_ECO_LEVEL))
# Take the netlist that the base's ECO level synthesizes from the patched RTL, with its stages and RTL copy,
# since G12 was laid out from the base's netlist. The patched copy of this level's own folder serves its bench.
$(BUILD)/synth.v: $(KEYS)/synth.key $(ECO_SOURCES)/rtl.applied
	rm -rf $(BUILD)/stages $(BUILD)/rtl
	mkdir -p $(BUILD)
	cp -r build/$(ECO_LEVEL)/stages build/$(ECO_LEVEL)/rtl $(BUILD)/
	cp build/$(ECO_LEVEL)/synth_results.txt $(BUILD)/
	cp build/$(ECO_LEVEL)/synth.v $@
	@echo "synth: $@ is the netlist of build/$(ECO_LEVEL)"

# make signoff synthesizes the base's ECO level before the levels start and passes ECO_SYNTH_READY=1
ifeq ($(ECO_SYNTH_READY),1)
build/$(ECO_LEVEL)/synth.v:
	@test -s $@ || { echo "synth: ECO_SYNTH_READY=1 but $@ is missing"; exit 1; }
else
build/$(ECO_LEVEL)/synth.v: FORCE
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) synth
endif
else
# Start from the base level's synthesized netlist, so that both levels share it and its starting utilization
$(BUILD)/synth.v: $(KEYS)/synth.key
	rm -rf $(BUILD)/stages $(BUILD)/rtl
	mkdir -p $(BUILD)
	cp -r build/$(TOP)/stages build/$(TOP)/rtl $(BUILD)/
	cp build/$(TOP)/synth_results.txt $(BUILD)/
	cp build/$(TOP)/synth.v $@
	@echo "synth: $@ is the netlist of build/$(TOP)"

# make signoff brings the base's netlist up to date once, before the levels start, and passes
# BASE_SYNTH_READY=1, so that this level then only reads it and never checks or starts the base's
# synthesis while the base level runs.
ifeq ($(BASE_SYNTH_READY),1)
build/$(TOP)/synth.v:
	@test -s $@ || { echo "synth: BASE_SYNTH_READY=1 but $@ is missing"; exit 1; }
else
build/$(TOP)/synth.v: FORCE
	$(MAKE) --no-print-directory LEVEL=$(TOP) synth
endif
endif

$(BUILD)/1_floorplan.odb: $(KEYS)/floorplan.key | $(BUILD)/synth.v
	$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/1_floorplan.log | grep -E "^(floorplan|pins|macro):"

$(BUILD)/2_pdn.odb: $(KEYS)/pdn.key | $(BUILD)/1_floorplan.odb
	$(FLOW_ENV) $(LAYOUT) flow/pdn.tcl > $(BUILD)/2_pdn.log 2>&1

$(BUILD)/3_scan_swap.odb: $(KEYS)/scan_swap.key | $(BUILD)/2_pdn.odb
	$(FLOW_ENV) $(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/3_scan_swap.log | grep -E "^scan swap:"

$(BUILD)/4_global_place.odb: $(KEYS)/global_place.key | $(BUILD)/3_scan_swap.odb
	$(FLOW_ENV) $(LAYOUT) flow/place_global.tcl > $(BUILD)/4_global_place.log 2>&1
	@grep -E "^(worst slack|tns)" $(BUILD)/4_global_place.log

$(BUILD)/5_scan_stitch.odb: $(KEYS)/scan_stitch.key | $(BUILD)/4_global_place.odb
	$(FLOW_ENV) $(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/5_scan_stitch.log | grep -E "^scan stitch: [0-9]"

$(BUILD)/6_detail_place.odb: $(KEYS)/detail_place.key | $(BUILD)/5_scan_stitch.odb
	$(FLOW_ENV) $(LAYOUT) flow/place_detail.tcl > $(BUILD)/6_detail_place.log 2>&1
	@grep -E "^(worst slack|tns|cells:)" $(BUILD)/6_detail_place.log

# ---------------------------------------------------------------------------
# Back end from the clock trees to the hand-off views

$(BUILD)/7_cts.odb: $(KEYS)/cts.key | $(BUILD)/6_detail_place.odb
	$(FLOW_ENV) $(LAYOUT) flow/cts.tcl > $(BUILD)/7_cts.log 2>&1
	@grep -E "^(clock tree:|worst slack|tns|cells:)" $(BUILD)/7_cts.log

$(BUILD)/8_route.odb: $(KEYS)/route.key | $(BUILD)/7_cts.odb
	$(FLOW_ENV) $(LAYOUT) flow/route.tcl > $(BUILD)/8_route.log 2>&1
	@grep -E "^(route:|worst slack|tns|cells:)" $(BUILD)/8_route.log

# The flow's own partial sign-off runs keep to the level's check cores, with as many jobs as there are
# cores, like the whole run below. Their tools run one thread each, so the job count decides only how many
# run at a time, never what they write. Where make signoff gives HEAVY_LOCK, a level waits for the lock
# before such a run, so that no two of these memory-heavy runs of different levels overlap.
PARTIAL_SIGNOFF = $(if $(HEAVY_LOCK),flock $(HEAVY_LOCK) )taskset -c $(SIGNOFF_CORES) signoff run \
  -j $$(taskset -c $(SIGNOFF_CORES) nproc)

# Time the routed layout with the sign-off command's own parasitics, which the ECO then reads.
# The run fails on whatever the ECO is there to mend, so only its parasitics decide here.
ECO_SIGNOFF := $(BUILD)/eco_signoff
$(ECO_SIGNOFF)/report.json: $(KEYS)/eco_parasitics.key | $(BUILD)/8_route.odb
	mkdir -p $(ECO_SIGNOFF)
	sed -e 's|^def *=.*|def = "$(BUILD)/8_route.def"|' -e '/^gds *=/d' $(SIGNOFF_CONFIG) > $(BUILD)/eco_signoff.toml
	$(PARTIAL_SIGNOFF) $(BUILD)/eco_signoff.toml --only slack,electrical --out $(ECO_SIGNOFF) > $(BUILD)/eco_signoff.log 2>&1 || true
	@tail -1 $(BUILD)/eco_signoff.log
	@test -f $(ECO_SPEF) || { echo "eco: the sign-off run wrote no parasitics"; rm -f $@; exit 1; }

$(BUILD)/9_eco.odb: $(KEYS)/eco.key | $(ECO_SIGNOFF)/report.json
	$(FLOW_ENV) FLOW_SPEF=$(ECO_SPEF) FLOW_SIGNOFF_DIR=$(ECO_SIGNOFF) $(LAYOUT) flow/eco.tcl > $(BUILD)/9_eco.log 2>&1
	@grep -E "^(eco:|worst slack|tns|cells:)" $(BUILD)/9_eco.log

$(BUILD)/10_fill.odb: $(KEYS)/fill.key | $(BUILD)/9_eco.odb
	$(FLOW_ENV) $(LAYOUT) flow/fill.tcl > $(BUILD)/10_fill.log 2>&1
	@grep -E "^fill:" $(BUILD)/10_fill.log

# Stream the final DEF with the cells' layouts; the memories have none and stay black boxes
$(BUILD)/final.gds: $(KEYS)/gds.key | $(BUILD)/10_fill.odb
	$(PYTHON_EXE) scripts/def_to_gds.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CELL_LEF) $(MACRO_LEF) \
	  --gds $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(TOP) --def $(BUILD)/final.def --out $@ 2>&1 | tee $(BUILD)/gds.log

# Views for the top: abstract, parasitics, a Liberty view and constraints per mode and corner, netlist and pin orders
VIEWS := $(BUILD)/views
VIEW_SDC := $(BUILD)/views/sdc_undriven
VIEW_MODES := func_f func_r shift
VIEW_CORNERS := SS FF
VIEW_TITLE := Generated by make handoff from the final layout; do not edit

# Time the views on the sign-off command's own extraction of the final layout, one file per corner.
# The platform's rule file keeps a lower via resistance, and the clock trees then read about 40% short.
VIEW_SIGNOFF := $(BUILD)/views_signoff
VIEW_SPEF_DIR ?= $(VIEW_SIGNOFF)/parasitics

$(VIEW_SIGNOFF)/report.json: $(KEYS)/views.key | $(BUILD)/10_fill.odb
	mkdir -p $(VIEW_SIGNOFF)
	sed -e 's|^def *=.*|def = "$(BUILD)/final.def"|' -e '/^gds *=/d' $(SIGNOFF_CONFIG) > $(BUILD)/views_signoff.toml
	$(PARTIAL_SIGNOFF) $(BUILD)/views_signoff.toml --only parasitics --out $(VIEW_SIGNOFF) > $(BUILD)/views_signoff.log 2>&1
	@tail -1 $(BUILD)/views_signoff.log

$(VIEWS)/$(TOP).lef: $(KEYS)/views.key $(VIEW_SIGNOFF)/report.json | $(BUILD)/10_fill.odb
	mkdir -p $(VIEW_SDC)
	for corner in $(VIEW_CORNERS); do cp $(VIEW_SPEF_DIR)/$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef || exit 1; done
	$(FLOW_ENV) FLOW_VIEW_DIR=$(VIEWS) $(LAYOUT) flow/views.tcl > $(BUILD)/views.log 2>&1
	@grep "^views:" $(BUILD)/views.log
	sed -i -e '1i # $(VIEW_TITLE)' -e '/generated-by:/d' $@
	@for net in VDD VSS; do grep -q "^  PIN $$net$$" $@ || { echo "views: the abstract has no $$net pin"; exit 1; }; done
	python3 scripts/pin_order.py --def $(BUILD)/final.def --phy $(VIEWS)/pins_phy.txt --mesh $(VIEWS)/pins_mesh.txt --title '$(VIEW_TITLE)'
	for file in $(SDC_PARTS); do grep -v '^ *set_driving_cell' $$file > $(VIEW_SDC)/$$(basename $$file); done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(FLOW_ENV) FLOW_VIEW_DIR=$(VIEWS) FLOW_VIEW_SDC_DIR=$(VIEW_SDC) FLOW_VIEW_SPEF=$(VIEWS)/$(TOP)_$$corner.spef \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_VIEW_NAME=$(LEVEL)_$${mode}_$$corner \
	    $(LAYOUT) flow/timing_view.tcl > $(VIEWS)/$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep "^views:" $(VIEWS)/$${mode}_$$corner.log; \
	  sed -i -e '1i /* $(VIEW_TITLE) */' -e '/generated-by:/d' $(VIEWS)/$(LEVEL)_$${mode}_$$corner.lib; \
	  sed -i -e '1i # $(VIEW_TITLE)' \
	    -e '1i # Port delays count from the clock pin of the register nearest the mean clock arrival at this corner.' \
	    -e '1i # Only that pin (-reference_pin) and the library list differ from the other corner of this mode.' \
	    -e '1i # Driving cells are left out, because the parent drives these ports with its own cells.' \
	    -e '/generated-by:/d' $(VIEWS)/$(LEVEL)_$${mode}_$$corner.sdc; done; done
	cp $(BUILD)/final.v $(VIEWS)/$(TOP).v

# Copy the views that integration reads into handoff/, after the layout that signs off and before the commit.
# The abstract and the pin orders are the same for both levels: the base commits them, and another level
# must rebuild them equal. Each level commits its own timing views and switch results.
HANDOFF_SHARED := $(TOP).lef pins_phy.txt pins_mesh.txt
HANDOFF_OWN := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(LEVEL)_$(mode)_$(corner).lib $(LEVEL)_$(mode)_$(corner).sdc))
HANDOFF_RESULTS := $(if $(filter $(TOP),$(LEVEL)),,$(LEVEL)_)switch_results.txt

.PHONY: handoff
handoff: $(VIEWS)/$(TOP).lef switch-results
	mkdir -p handoff
	@for file in $(HANDOFF_SHARED) $(HANDOFF_OWN) switch_results.txt; do \
	  head -1 $(VIEWS)/$$file | grep -q "Generated by make " || { echo "handoff: $(VIEWS)/$$file does not name its make target"; exit 1; }; done
	@for file in $(HANDOFF_OWN); do cp $(VIEWS)/$$file handoff/$$file; echo "handoff: $$file"; done
	cp $(VIEWS)/switch_results.txt handoff/$(HANDOFF_RESULTS)
ifeq ($(LEVEL),$(TOP))
	@for file in $(HANDOFF_SHARED); do cp $(VIEWS)/$$file handoff/$$file; echo "handoff: $$file"; done
else
	@for file in $(HANDOFF_SHARED); do \
	  cmp -s $(VIEWS)/$$file handoff/$$file || { echo "handoff: $(VIEWS)/$$file differs from the base's handoff/$$file"; exit 1; }; \
	  echo "handoff: $$file equals the base's"; done
endif

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/6_detail_place.odb
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_eco.odb
fill: $(BUILD)/10_fill.odb
gds: $(BUILD)/final.gds
views: $(VIEWS)/$(TOP).lef

# ---------------------------------------------------------------------------
# Checks of the flow, run in CI

check-layout: $(BUILD)/6_detail_place.odb
	FLOW_DB=$< FLOW_SDC=$(SDC) FLOW_REPORT_DIR=$(BUILD) $(LAYOUT) flow/check_layout.tcl 2>&1 | tee $(BUILD)/check_layout.log | grep -E "^(check|FAIL)"

check-floorplan: $(BUILD)/6_detail_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(BUILD)/1_floorplan.def \
	  --placed $(BUILD)/placed.def --lef $(CELL_LEF) $(MACRO_LEF)

# Expect the check to fail on the faults of tests/cases, and on each of them
check-floorplan-faults: $(BUILD)/6_detail_place.odb
	FAULT_INPUT=$(BUILD)/placed.def FAULT_OUTPUT=$(BUILD)/faults.def openroad -exit tests/cases/floorplan_faults.tcl > $(BUILD)/faults.log 2>&1
	@if python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(BUILD)/1_floorplan.def \
	    --placed $(BUILD)/faults.def --lef $(CELL_LEF) $(MACRO_LEF) > $(BUILD)/faults_check.log 2>&1; then \
	  echo "check-floorplan-faults: the check passed a layout with faults"; exit 1; fi
	@for item in macro_orientation register_file_columns phy_pin_order chains_traced; do \
	  grep -q "^FAIL $$item:" $(BUILD)/faults_check.log || { echo "check-floorplan-faults: $$item was not caught"; exit 1; }; \
	  echo "check-floorplan-faults: $$item caught"; done

# Expect the layout check to fail on each fault of tests/cases
check-layout-faults: $(BUILD)/6_detail_place.odb
	mkdir -p $(BUILD)/layout_faults
	FAULT_INPUT=$< FAULT_OUTPUT=$(BUILD)/layout_faults.odb $(LAYOUT) tests/cases/layout_faults.tcl > $(BUILD)/layout_faults.log 2>&1
	@if FLOW_DB=$(BUILD)/layout_faults.odb FLOW_SDC=tests/cases/layout_faults.sdc FLOW_REPORT_DIR=$(BUILD)/layout_faults \
	    $(LAYOUT) flow/check_layout.tcl > $(BUILD)/layout_faults_check.log 2>&1; then \
	  echo "check-layout-faults: the check passed a layout with faults"; exit 1; fi
	@for item in "constraint query" "timing setup has gaps" "lies outside the core" "supply pin"; do \
	  grep -q "^FAIL: .*$$item" $(BUILD)/layout_faults_check.log || { echo "check-layout-faults: '$$item' was not caught"; exit 1; }; \
	  echo "check-layout-faults: '$$item' caught"; done

flow-ci: check-layout check-floorplan check-floorplan-faults check-layout-faults congestion

equiv: $(BUILD)/6_detail_place.odb
	$(EQUIVALENCE) $(BUILD)/equiv $(BUILD)/placed.v $(BUILD)/stages $(RTL_COPY)

# Prove the final netlist of the level, and catch a planted fault in it
include tools/equiv.mk

# Try to prove each surviving mutant equal to the RTL (outside CI)
include tools/mutants.mk

# Run every sign-off check on the final layout, in all three modes at both corners, with the release
# bars at every level. The run takes the level's check cores and no more jobs than it has cores there, so
# that the three levels of make signoff each keep to their own cores. Left to itself, each run spread its
# jobs over every core of the machine, and three of them side by side ran out of memory.
# Where make signoff gives SIGNOFF_GATE, a level's run first waits at that gate (scripts/memory_gate.sh).
SIGNOFF_FLAGS ?= --release
SIGNOFF_CORES ?= $(CHECK_CORES)
SIGNOFF_FULL := build/signoff/$(LEVEL)_full
SIGNOFF_GATE_SPACING_S ?= 600
SIGNOFF_GATE_GB ?= 14
signoff-full: $(BUILD)/final.gds $(VIEWS)/$(TOP).lef
	$(if $(SIGNOFF_GATE),bash scripts/memory_gate.sh $(SIGNOFF_GATE) $(SIGNOFF_GATE_SPACING_S) $(SIGNOFF_GATE_GB) $(LEVEL))
	taskset -c $(SIGNOFF_CORES) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) \
	  -j $$(taskset -c $(SIGNOFF_CORES) nproc) --out $(SIGNOFF_FULL)

early: $(BUILD)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

# ---------------------------------------------------------------------------
# Pictures and reports

picture: $(BUILD)/placed.png
final-picture: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/final.def FLOW_IMAGE=$@ openroad -exit flow/picture_final.tcl > $(BUILD)/final_picture.log 2>&1

$(BUILD)/placed.png: $(BUILD)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/placed.def FLOW_IMAGE=$@ openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Hold buffers by class, and clock-pin slew at TT from the sign-off run's parasitics
REPORT_DB ?= $(BUILD)/10_fill.odb
REPORT_SPEF ?= $(wildcard $(SIGNOFF_FULL)/parasitics/TT.spef)

hold-classes: FORCE
	FLOW_DB=$(REPORT_DB) $(LAYOUT) flow/hold_classes.tcl 2>&1 | tee $(BUILD)/hold_classes.log | grep -E "^hold class"

clock-slew: FORCE
	FLOW_DEF=$(BUILD)/final.def FLOW_SPEF=$(REPORT_SPEF) FLOW_SDC=$(SDC) $(CHECK_LAYOUT_TOOL) flow/clock_slew.tcl 2>&1 \
	  | tee $(BUILD)/clock_slew.log | grep -E "^clock slew"

congestion: $(BUILD)/6_detail_place.odb
	FLOW_SDC=$(SDC) FLOW_OUT_DIR=$(BUILD) $(LAYOUT) flow/congestion.tcl 2>&1 | tee $(BUILD)/congestion.log | grep -E "^congestion:"

clean-flow:
	rm -rf $(BUILD)

include make/project.mk
