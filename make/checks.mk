# Hobby-LL checks beyond the sign-off command

include tools/checks.mk

CHECK_DIR ?= build/checks
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/9_eco.def $(BUILD)/8_route.def $(BUILD)/7_cts.def))
SIGNOFF_PARASITICS ?= build/signoff/full/parasitics
CHECK_SPEF ?= $(if $(wildcard $(SIGNOFF_PARASITICS)/SS.spef),$(SIGNOFF_PARASITICS)/%CORNER%.spef)
CHECK_EXTRACT ?= 1
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/placed.v)
CHECK_SYNTH ?= $(BUILD)/synth.v
CHECK_LAYOUT_TOOL = taskset -c $(CHECK_CORES) openroad -threads 1 -exit
CLOCK_RUNS := $(foreach mode,func_f func_r shift,$(foreach corner,slow fast,$(mode)-$(corner)))

.PHONY: checks check-faults check-clock-trees check-clock-trees-faults check-slvt check-slvt-faults check-scan \
  check-scan-faults check-xprop check-xprop-faults check-switch check-switch-faults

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
	python3 scripts/check_xprop.py --rtl rtl --simulate "$(SIMULATE_4STATE)" --out $(CHECK_DIR)/xprop_rtl
	python3 scripts/check_xprop.py --netlist $(CHECK_SYNTH) --simulate "$(SIMULATE_NETLIST)" --out $(CHECK_DIR)/xprop_synth

check-xprop-faults: FORCE
	python3 tests/cases/xprop_faults.py --rtl rtl --output $(CHECK_DIR)/xprop_faults/rtl
	@if python3 scripts/check_xprop.py --rtl $(CHECK_DIR)/xprop_faults/rtl --simulate "$(SIMULATE_4STATE)" \
	    --out $(CHECK_DIR)/xprop_faults > $(CHECK_DIR)/xprop_faults/check.log 2>&1; then \
	  echo "check-xprop-faults: the check passed an unreset poison flag"; exit 1; fi
	@grep -q "mesh_rx_data_poison unknown" $(CHECK_DIR)/xprop_faults/check.log \
	  || { echo "check-xprop-faults: the unreset poison flag was not caught"; exit 1; }
	@echo "check-xprop-faults: unreset poison flag caught"

# Clock switch: 200 switches at random phase between two blocks under traffic
check-switch: FORCE
	python3 scripts/check_switch.py --simulate "$(SIMULATE_4STATE)" --out $(CHECK_DIR)/switch

check-switch-faults: FORCE
	python3 tests/cases/switch_faults.py --rtl rtl --output $(CHECK_DIR)/switch_faults/rtl
	@if python3 scripts/check_switch.py --rtl $(CHECK_DIR)/switch_faults/rtl --simulate "$(SIMULATE_4STATE)" \
	    --switches 20 --out $(CHECK_DIR)/switch_faults > $(CHECK_DIR)/switch_faults/check.log 2>&1; then \
	  echo "check-switch-faults: the check passed a switch that cuts pulses short"; exit 1; fi
	@grep -E "under 355.6 ps" $(CHECK_DIR)/switch_faults/check.log
	@grep -q "[1-9][0-9]* under 355.6 ps" $(CHECK_DIR)/switch_faults/check.log \
	  || { echo "check-switch-faults: the short pulses were not caught"; exit 1; }
	@echo "check-switch-faults: short pulses caught"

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

# Delays of the final layout at SS and FF, from the routed wires extracted with the rule file, so that
# the committed results rebuild the same ahead of the sign-off run. SWITCH_PARASITICS may name a
# corner's SPEF instead, or placement for a layout that is not routed yet (bring-up only).
SWITCH_PARASITICS ?= extract
SWITCH_DEF ?= $(BUILD)/final.def
SWITCH_NETLIST ?= $(BUILD)/final.v
SWITCH_SDF_DIR ?= $(BUILD)/views
SWITCH_RESULTS ?= $(BUILD)/views/switch_results.txt
SWITCH_DELAYS = SS:max:$(SWITCH_SDF_DIR)/$(TOP)_SS.sdf FF:min:$(SWITCH_SDF_DIR)/$(TOP)_FF.sdf

.PHONY: sdf switch-results switch-results-faults

sdf: sdf-SS sdf-FF

sdf-%: FORCE
	@mkdir -p $(SWITCH_SDF_DIR)
	FLOW_DEF=$(SWITCH_DEF) FLOW_CORNER=$* FLOW_SDF=$(SWITCH_SDF_DIR)/$(TOP)_$*.sdf \
	  FLOW_PARASITICS=$(SWITCH_PARASITICS) \
	  $(CHECK_DELAYS) flow/sdf.tcl > $(SWITCH_SDF_DIR)/sdf_$*.log 2>&1
	@grep "^sdf:" $(SWITCH_SDF_DIR)/sdf_$*.log

# Clock switch of the final netlist with its delays at both corners, and the RTL pair under traffic
switch-results: sdf
	python3 scripts/check_switch.py --simulate "$(SIMULATE_4STATE)" --simulate-timed "$(SIMULATE_TIMED)" \
	  --netlist $(SWITCH_NETLIST) --sdf $(SWITCH_DELAYS) --results $(SWITCH_RESULTS) --out $(CHECK_DIR)/switch_netlist

# Expect the netlist run to fail when both enables change 600 ps after their clock edge
switch-results-faults: sdf-SS
	@mkdir -p $(CHECK_DIR)/switch_netlist_faults
	python3 tests/cases/switch_sdf_faults.py --sdf $(SWITCH_SDF_DIR)/$(TOP)_SS.sdf \
	  --output $(CHECK_DIR)/switch_netlist_faults/$(TOP)_SS.sdf
	@if python3 scripts/check_switch.py --simulate "$(SIMULATE_4STATE)" --simulate-timed "$(SIMULATE_TIMED)" \
	    --netlist $(SWITCH_NETLIST) --sdf SS:max:$(CHECK_DIR)/switch_netlist_faults/$(TOP)_SS.sdf --switches 20 \
	    --results $(CHECK_DIR)/switch_netlist_faults/results.txt --out $(CHECK_DIR)/switch_netlist_faults \
	    > $(CHECK_DIR)/switch_netlist_faults/check.log 2>&1; then \
	  echo "switch-results-faults: the check passed a switch whose enables change late"; exit 1; fi
	@grep "^Failure:" $(CHECK_DIR)/switch_netlist_faults/results.txt
	@grep -q "^Failure: SS: [1-9][0-9]* phases under 355.6 ps" $(CHECK_DIR)/switch_netlist_faults/results.txt \
	  || { echo "switch-results-faults: the short phases were not caught"; exit 1; }
	@echo "switch-results-faults: late enables caught"
