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

checks: check-clock-trees check-slvt check-scan check-xprop check-switch
check-faults: check-clock-trees-faults check-slvt-faults check-scan-faults check-xprop-faults check-switch-faults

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
