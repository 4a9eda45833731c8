# Hobby-LL checks beyond the sign-off command

include tools/checks.mk

CHECK_DIR ?= build/checks/$(LEVEL)
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/9_eco.def $(BUILD)/8_route.def $(BUILD)/7_cts.def))
SIGNOFF_PARASITICS ?= $(SIGNOFF_FULL)/parasitics
CHECK_SPEF ?= $(if $(wildcard $(SIGNOFF_PARASITICS)/SS.spef),$(SIGNOFF_PARASITICS)/%CORNER%.spef)
CHECK_EXTRACT ?= 1
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/placed.v)
CHECK_SYNTH ?= $(BUILD)/synth.v
CHECK_LAYOUT_TOOL = taskset -c $(CHECK_CORES) openroad -threads 1 -exit
CLOCK_RUNS := $(foreach mode,func_f func_r shift,$(foreach corner,slow fast,$(mode)-$(corner)))

.PHONY: checks check-faults check-clock-trees check-clock-trees-faults check-slvt check-slvt-faults check-scan \
  check-scan-faults check-xprop check-xprop-faults

checks: check-clock-trees check-slvt check-scan check-xprop check-switch check-pins
check-faults: check-clock-trees-faults check-slvt-faults check-scan-faults check-xprop-faults check-switch-faults \
  check-pins-faults switch-results-faults

# Clock trees: one timer session per mode and corner; %CORNER% in CHECK_SPEF stands for SS or FF
check-clock-trees: $(addprefix check-clock-trees-,$(CLOCK_RUNS))

check-clock-trees-%: FORCE
	@mkdir -p $(CHECK_DIR)/clocks
	@rm -f $(CHECK_DIR)/clocks/$*.txt
	-CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) CHECK_DEF=$(CHECK_DEF) \
	  CHECK_SPEF=$(CHECK_SPEF) CHECK_EXTRACT=$(CHECK_EXTRACT) CHECK_RESULT=$(CHECK_DIR)/clocks/$*.txt \
	  $(CHECK_LAYOUT_TOOL) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks/$*.log 2>&1
	@grep -E "^(PASS|FAIL|INFO|check_clocks: note)" $(CHECK_DIR)/clocks/$*.log || true
	@grep -qx "check_clocks $(subst -, ,$*): 0 failed" $(CHECK_DIR)/clocks/$*.log

# Expect the clock check to fail on a clock pin delayed by eight buffers
check-clock-trees-faults: FORCE
	@mkdir -p $(CHECK_DIR)/clock_faults
	FAULT_INPUT=$(CHECK_DEF) FAULT_OUTPUT=$(CHECK_DIR)/clock_faults/faults.def \
	  $(CHECK_LAYOUT_TOOL) tests/cases/clock_faults.tcl > $(CHECK_DIR)/clock_faults/faults.log 2>&1
	@if CHECK_MODE=func_f CHECK_CORNER=slow CHECK_DEF=$(CHECK_DIR)/clock_faults/faults.def \
	    CHECK_RESULT=$(CHECK_DIR)/clock_faults/result.txt \
	    $(CHECK_LAYOUT_TOOL) scripts/check_clocks.tcl > $(CHECK_DIR)/clock_faults/check.log 2>&1; then \
	  echo "check-clock-trees-faults: the check passed a tree with a delayed clock pin"; exit 1; fi
	@grep -q "^FAIL link_skew/func_f/slow:" $(CHECK_DIR)/clock_faults/check.log \
	  || { echo "check-clock-trees-faults: the delayed clock pin was not caught"; exit 1; }
	@grep "^FAIL link_skew" $(CHECK_DIR)/clock_faults/check.log
	@echo "check-clock-trees-faults: delayed clock pin caught"

# SLVT share of the final netlist
check-slvt: FORCE
	python3 scripts/check_slvt.py --netlist $(CHECK_NETLIST)

check-slvt-faults: FORCE
	@if python3 scripts/check_slvt.py --netlist tests/cases/slvt_heavy.v; then \
	  echo "check-slvt-faults: the check passed a netlist of half SLVT"; exit 1; fi
	@echo "check-slvt-faults: SLVT excess caught"

# Scan shift through the 16 chains of the final netlist
check-scan: FORCE
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --simulate "$(SIMULATE_NETLIST)" --out $(CHECK_DIR)/scan

check-scan-faults: FORCE
	@mkdir -p $(CHECK_DIR)/scan_faults
	python3 tests/cases/scan_faults.py --netlist $(CHECK_NETLIST) --output $(CHECK_DIR)/scan_faults/netlist.v
	@if python3 scripts/check_scan.py --netlist $(CHECK_DIR)/scan_faults/netlist.v --simulate "$(SIMULATE_NETLIST)" \
	    --out $(CHECK_DIR)/scan_faults > $(CHECK_DIR)/scan_faults/check.log 2>&1; then \
	  echo "check-scan-faults: the check passed a cut chain"; exit 1; fi
	@grep -E "no pattern|FAIL" $(CHECK_DIR)/scan_faults/check.log
	@echo "check-scan-faults: cut chain caught"

# Control outputs after reset, on the RTL and the synthesized netlist
check-xprop: FORCE
	python3 scripts/check_xprop.py --rtl $(CHECK_RTL) --simulate "$(SIMULATE_4STATE)" --out $(CHECK_DIR)/xprop_rtl
	python3 scripts/check_xprop.py --netlist $(CHECK_SYNTH) --simulate "$(SIMULATE_NETLIST)" --out $(CHECK_DIR)/xprop_synth

check-xprop-faults: FORCE
	python3 tests/cases/xprop_faults.py --rtl $(CHECK_RTL) --output $(CHECK_DIR)/xprop_faults/rtl
	@if python3 scripts/check_xprop.py --rtl $(CHECK_DIR)/xprop_faults/rtl --simulate "$(SIMULATE_4STATE)" \
	    --out $(CHECK_DIR)/xprop_faults > $(CHECK_DIR)/xprop_faults/check.log 2>&1; then \
	  echo "check-xprop-faults: the check passed an unreset poison flag"; exit 1; fi
	@grep -q "mesh_rx_data_poison unknown" $(CHECK_DIR)/xprop_faults/check.log \
	  || { echo "check-xprop-faults: the unreset poison flag was not caught"; exit 1; }
	@echo "check-xprop-faults: unreset poison flag caught"

include make/switch.mk

.PHONY: check-pins check-pins-faults

# Pin orders on the north and west edges
check-pins: FORCE
	python3 scripts/pin_order.py --def $(CHECK_DEF)

# Expect the pin check to fail on swapped PHY slots, a swapped mesh lane and a parted scan pair
check-pins-faults: FORCE
	@mkdir -p $(CHECK_DIR)/pin_faults
	python3 tests/cases/pin_faults.py --def $(CHECK_DEF) --output $(CHECK_DIR)/pin_faults/faults.def
	@if python3 scripts/pin_order.py --def $(CHECK_DIR)/pin_faults/faults.def > $(CHECK_DIR)/pin_faults/check.log 2>&1; then \
	  echo "check-pins-faults: the check passed a layout with swapped pins"; exit 1; fi
	@for item in phy_order mesh_order scan_pairs; do \
	  grep "^FAIL $$item:" $(CHECK_DIR)/pin_faults/check.log || { echo "check-pins-faults: $$item was not caught"; exit 1; }; done
	@echo "check-pins-faults: swapped pins caught"

.PHONY: check-arrivals check-arrivals-faults

# Mean link and mesh arrival of a G12 level within 10 ps of its base grade's, from both levels' clock checks
ARRIVAL_BASE := $(if $(filter $(G12_ECO_LEVEL),$(LEVEL)),$(ECO_LEVEL),$(TOP))
check-arrivals: FORCE
	python3 scripts/compare_arrivals.py --base build/checks/$(ARRIVAL_BASE)/clocks --level $(CHECK_DIR)/clocks \
	  --out $(CHECK_DIR)/arrivals.txt

# Expect the comparison to fail on the level's own results moved 12 ps late on the mesh tree
check-arrivals-faults: FORCE
	@rm -rf $(CHECK_DIR)/arrival_faults && mkdir -p $(CHECK_DIR)/arrival_faults
	@for file in $(CHECK_DIR)/clocks/func_*-*.txt; do \
	  awk '/^INFO mesh_mean_arrival/ { $$3 = sprintf("%.1f", $$3 + 12) } { print }' $$file > $(CHECK_DIR)/arrival_faults/$$(basename $$file); done
	@if python3 scripts/compare_arrivals.py --base build/checks/$(ARRIVAL_BASE)/clocks --level $(CHECK_DIR)/arrival_faults \
	    --out $(CHECK_DIR)/arrival_faults/arrivals.txt > $(CHECK_DIR)/arrival_faults/check.log 2>&1; then \
	  echo "check-arrivals-faults: the comparison passed a mesh tree 12 ps late"; exit 1; fi
	@grep "^FAIL arrivals mesh" $(CHECK_DIR)/arrival_faults/check.log
	@echo "check-arrivals-faults: late mesh tree caught"
