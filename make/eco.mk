# Hobby-LL ECO 1 on a routed layout: the base's for hobby_ll_eco1, G12's for hobby_ll_g12_eco1

.DEFAULT_GOAL := eco-level
.PHONY: eco-level eco-sources

# The level whose routed layout the ECO edits
ECO_START_LEVEL := $(if $(filter $(G12_ECO_LEVEL),$(LEVEL)),$(G12),$(TOP))
BASE_BUILD := build/$(ECO_START_LEVEL)
ECO_START := $(BASE_BUILD)/10_fill.odb

# Patch copies of the released RTL and testbench, which stay unchanged in rtl/ and tb/
$(ECO_SOURCES)/rtl.applied: $(KEYS)/eco_rtl.key
	rm -rf $(ECO_SOURCES)/rtl $@
	mkdir -p $(ECO_SOURCES)
	cp -r rtl $(ECO_SOURCES)/rtl
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < eco/rtl.patch
	touch $@

$(ECO_SOURCES)/tb.applied: $(KEYS)/eco_tb.key
	rm -rf $(ECO_SOURCES)/tb $@
	mkdir -p $(ECO_SOURCES)
	cp -r tb $(ECO_SOURCES)/tb
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < eco/tb.patch
	touch $@

$(RTL): $(ECO_SOURCES)/rtl.applied ;

eco-sources: $(ECO_SOURCES)/rtl.applied $(ECO_SOURCES)/tb.applied

eco-level: eco-sources gds views final-picture

# The sign-off run, the checks and the mutant proofs read the patched copy, testbench included
signoff-full checks check-faults mutant-proofs mutant-proofs-faults: eco-sources

# The endpoints whose cones the change touches, as REGISTER/PIN expressions: the credit limits, the retry
# timeout and the pending transfer with their gates' enables, and the two read-data bits of the ID
ECO_ENDPOINTS := 'u_regs\.limit_reg\[\d+\]/D' 'u_regs\.timeout_reg\[\d+\]/D' 'u_regs\.dirty/D' \
  'u_regs\.g_limit\[\d+\]\.u_icg\.u_cell/ENA' 'u_regs\.u_timeout_icg\.u_cell/ENA' 'u_regs\.cfg_rdata\[[01]\]/D'

# Bring the start's routed layout up to date, unless the caller has done so and says BASE_ROUTED_READY=1
ifeq ($(BASE_ROUTED_READY),1)
$(ECO_START) $(BASE_BUILD)/final.v:
	@test -s $@ || { echo "eco: BASE_ROUTED_READY=1 but $@ is missing"; exit 1; }
else
$(ECO_START) $(BASE_BUILD)/final.v: FORCE
	$(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) fill
endif

$(eval $(call content_key,eco,$(BUILD)/synth.v $(ECO_START) $(BASE_BUILD)/final.v,flow/eco_function.tcl scripts/eco_cones.py $(BACKEND_COMMON) flow/route_detail.tcl flow/count_cells.tcl $(SDC_PARTS),$(ECO_ENDPOINTS)))

# Copy the changed cones from the ECO netlist into the start's routed layout, place, repair and route them.
# The cones, boundary nets and sweep are found on the start's own netlist and database, by structure
# from the endpoints' register names, never by another layout's instance names.
$(BUILD)/9_eco.odb: $(KEYS)/eco.key
	python3 scripts/eco_cones.py --base $(BASE_BUILD)/final.v --eco $(BUILD)/synth.v --lef $(CELL_LEF) $(MACRO_LEF) \
	  --inserted-port scan_out $(addprefix --endpoint ,$(ECO_ENDPOINTS)) --out $(BUILD)/eco_edits.tcl \
	  --summary $(BUILD)/eco_cones.json 2>&1 | tee $(BUILD)/eco_cones.log
	$(FLOW_ENV) FLOW_START_DB=$(ECO_START) FLOW_EDITS=$(BUILD)/eco_edits.tcl $(LAYOUT) flow/eco_function.tcl > $(BUILD)/9_eco.log 2>&1
	@grep -E "^(eco:|worst slack|tns|cells:)" $(BUILD)/9_eco.log

# Print the cells that the sweep removed, for the except list of the frozen check
.PHONY: eco-removed
eco-removed: $(BUILD)/9_eco.odb
	@grep "^eco: .* dead cells removed:" $(BUILD)/9_eco.log | sed 's/.*removed: //' | tr ' ' '\n' | sort | sed 's/.*/"&",/' | paste -sd ' '

# Judge the level's constraints early on the start's placed layout. The ECO places nothing of its own, and
# CI does not run the ECO stage. Its own synthesized netlist has no scan chains, so the scan exceptions of
# the constraints, which the ECO level shares with its start, match no path there.
early: $(BASE_BUILD)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BASE_BUILD)/placed.def

$(BASE_BUILD)/6_detail_place.odb: FORCE
	$(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) place

# Hold buffers by class against the start's: only the classes that the cones reach may change, by what the stage did
.PHONY: check-hold-classes check-hold-classes-faults
checks: check-hold-classes
check-faults: check-hold-classes-faults

check-hold-classes: FORCE
	@mkdir -p $(CHECK_DIR)/hold
	FLOW_DB=$(ECO_START) $(CHECK_LAYOUT_DB) flow/hold_classes.tcl > $(CHECK_DIR)/hold/base.log 2>&1
	FLOW_DB=$(BUILD)/10_fill.odb $(CHECK_LAYOUT_DB) flow/hold_classes.tcl > $(CHECK_DIR)/hold/level.log 2>&1
	python3 scripts/compare_hold_classes.py --base $(CHECK_DIR)/hold/base.log --level $(CHECK_DIR)/hold/level.log \
	  --stage $(BUILD)/9_eco.log --out $(CHECK_DIR)/hold/compare.txt

# Expect the comparison to fail on three scan hold buffers more than the base has
check-hold-classes-faults: FORCE
	@test -s $(CHECK_DIR)/hold/level.log || { echo "$@: run check-hold-classes first"; exit 1; }
	awk '/^hold class: scan shift/ { sub(/ [0-9]+ buffers/, sprintf(" %d buffers", $$8 + 3)) } \
	  /^hold classes:/ { $$3 = $$3 + 3 } { print }' $(CHECK_DIR)/hold/level.log > $(CHECK_DIR)/hold/faults.log
	@if python3 scripts/compare_hold_classes.py --base $(CHECK_DIR)/hold/base.log --level $(CHECK_DIR)/hold/faults.log \
	    --stage $(BUILD)/9_eco.log --out $(CHECK_DIR)/hold/faults.txt > $(CHECK_DIR)/hold/faults_check.log 2>&1; then \
	  echo "$@: the comparison passed three scan hold buffers more"; exit 1; fi
	@grep "^FAIL hold classes: scan shift" $(CHECK_DIR)/hold/faults_check.log \
	  || { echo "$@: the scan class change was not caught"; exit 1; }
	@echo "$@: scan class change caught"

# Floorplan and scan settings on the ECO's final layout, against the start's floorplan
.PHONY: check-floorplan-final check-floorplan-final-faults
checks: check-floorplan-final
check-faults: check-floorplan-final-faults

check-floorplan-final: FORCE
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(BASE_BUILD)/1_floorplan.def \
	  --placed $(BUILD)/final.def --lef $(CELL_LEF) $(MACRO_LEF)

# Expect the check to fail on the faults of tests/cases planted in the final layout
check-floorplan-final-faults: FORCE
	@mkdir -p $(CHECK_DIR)/floorplan_faults
	FAULT_INPUT=$(BUILD)/final.def FAULT_OUTPUT=$(CHECK_DIR)/floorplan_faults/faults.def \
	  $(CHECK_LAYOUT_TOOL) tests/cases/floorplan_faults.tcl > $(CHECK_DIR)/floorplan_faults/faults.log 2>&1
	@if python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(BASE_BUILD)/1_floorplan.def \
	    --placed $(CHECK_DIR)/floorplan_faults/faults.def --lef $(CELL_LEF) $(MACRO_LEF) \
	    > $(CHECK_DIR)/floorplan_faults/check.log 2>&1; then \
	  echo "$@: the check passed a layout with faults"; exit 1; fi
	@for item in macro_orientation register_file_columns phy_pin_order chains_traced; do \
	  grep -q "^FAIL $$item:" $(CHECK_DIR)/floorplan_faults/check.log || { echo "$@: $$item was not caught"; exit 1; }; \
	  echo "$@: $$item caught"; done

# The ECO's bench on the released RTL (revision 1) at the level's period: the register-reset cases of
# reset_cfg must fail there, and the target prints their first error lines
.PHONY: bench-revision1
bench-revision1: eco-sources
	@test -n "$(BENCH_PERIOD_NS)" || { echo "$@: LINK_F_PERIOD_PS ('$(LINK_F_PERIOD_PS)') is no period in ps"; exit 1; }
	@mkdir -p $(CHECK_DIR)/bench_revision1
	@if taskset -c $(BENCH_CORES) python3 scripts/run_bench.py --rtl rtl --tb $(ECO_SOURCES)/tb --period $(BENCH_PERIOD_NS) \
	    --run reset_cfg=1 --show-errors 40 --out $(CHECK_DIR)/bench_revision1 > $(CHECK_DIR)/bench_revision1/run.log 2>&1; then \
	  cat $(CHECK_DIR)/bench_revision1/run.log; echo "$@: the ECO's bench passed on revision 1"; exit 1; fi
	@cat $(CHECK_DIR)/bench_revision1/run.log
	@for case in limits_cfg limits_cfg_pending; do \
	  grep -Eq "reset_cfg: case $$case (failed|stopped)" $(CHECK_DIR)/bench_revision1/reset_cfg_1.log \
	    || { echo "$@: case $$case did not fail on revision 1"; exit 1; }; \
	  echo "$@: case $$case fails on revision 1"; done
