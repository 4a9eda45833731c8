# Hobby-LL clock switch checks

# Take the shortest switch-output phase as 40% of the level's fast link period. A period that is
# missing or malformed leaves the limit empty, which stops every target below rather than letting
# it fall back to another level's period.
SWITCH_LIMIT = $(shell echo '$(LINK_F_PERIOD_PS)' | awk '/^[0-9]+(\.[0-9]+)?$$/ && $$1 > 0 { printf "%.1f", 0.4 * $$1 }')
SWITCH_LEVEL_CHECK = @test -n "$(SWITCH_LIMIT)" || { echo "$@: LINK_F_PERIOD_PS ('$(LINK_F_PERIOD_PS)') is no period in ps"; exit 1; }
CHECK_SWITCH = python3 scripts/check_switch.py --fast-period '$(LINK_F_PERIOD_PS)' $(if $(filter-out rtl,$(CHECK_RTL)),--rtl $(CHECK_RTL))

.PHONY: check-switch check-switch-faults sdf switch-traffic switch-results switch-results-faults

# Clock switch: 200 switches at random phase between two blocks under traffic
check-switch: FORCE
	$(SWITCH_LEVEL_CHECK)
	$(CHECK_SWITCH) --simulate "$(SIMULATE_4STATE)" --out $(CHECK_DIR)/switch

check-switch-faults: FORCE
	$(SWITCH_LEVEL_CHECK)
	python3 tests/cases/switch_faults.py --rtl $(CHECK_RTL) --output $(CHECK_DIR)/switch_faults/rtl
	@if $(CHECK_SWITCH) --rtl $(CHECK_DIR)/switch_faults/rtl --simulate "$(SIMULATE_4STATE)" \
	    --switches 20 --out $(CHECK_DIR)/switch_faults > $(CHECK_DIR)/switch_faults/check.log 2>&1; then \
	  echo "check-switch-faults: the check passed a switch that cuts pulses short"; exit 1; fi
	@grep -E "under $(SWITCH_LIMIT) ps" $(CHECK_DIR)/switch_faults/check.log
	@grep -q "[1-9][0-9]* under $(SWITCH_LIMIT) ps" $(CHECK_DIR)/switch_faults/check.log \
	  || { echo "check-switch-faults: the short pulses were not caught"; exit 1; }
	@echo "check-switch-faults: short pulses caught"

# Delays of the final layout at SS and FF, from the routed wires extracted with the rule file, so that
# the committed results rebuild the same ahead of the sign-off run. SWITCH_PARASITICS may name a
# corner's SPEF instead, or placement for a layout that is not routed yet (bring-up only).
SWITCH_PARASITICS ?= extract
SWITCH_DEF ?= $(BUILD)/final.def
SWITCH_NETLIST ?= $(BUILD)/final.v
SWITCH_SDF_DIR ?= $(BUILD)/views
SWITCH_RESULTS ?= $(BUILD)/views/switch_results.txt
SWITCH_DELAYS = SS:max:$(SWITCH_SDF_DIR)/$(TOP)_SS.sdf FF:min:$(SWITCH_SDF_DIR)/$(TOP)_FF.sdf

sdf: sdf-SS sdf-FF

sdf-%: FORCE
	$(SWITCH_LEVEL_CHECK)
	@mkdir -p $(SWITCH_SDF_DIR)
	LINK_F_PERIOD_PS=$(LINK_F_PERIOD_PS) FLOW_DEF=$(SWITCH_DEF) FLOW_CORNER=$* FLOW_SDF=$(SWITCH_SDF_DIR)/$(TOP)_$*.sdf \
	  FLOW_PARASITICS=$(SWITCH_PARASITICS) \
	  $(CHECK_DELAYS) flow/sdf.tcl > $(SWITCH_SDF_DIR)/sdf_$*.log 2>&1
	@grep "^sdf:" $(SWITCH_SDF_DIR)/sdf_$*.log

# Two copies of the final netlist under traffic with the layout's delays at SS and FF, outside CI:
# 200 switches at random phase, as the specification asks. A corner takes about an hour, and the
# two corners run side by side.
SWITCH_TRAFFIC_SWITCHES ?= 200
SWITCH_TRAFFIC_TIMEOUT ?= 7200
SWITCH_TRAFFIC_DIR = $(CHECK_DIR)/switch_traffic
SWITCH_TRAFFIC_SUMMARY = $(SWITCH_TRAFFIC_DIR)/summary.json
SWITCH_TRAFFIC_RUN = $(CHECK_SWITCH) --traffic --simulate-traffic "$(SIMULATE_TRAFFIC)" --netlist $(SWITCH_NETLIST) \
  --sdf $(SWITCH_DELAYS) --switches $(SWITCH_TRAFFIC_SWITCHES) --timeout $(SWITCH_TRAFFIC_TIMEOUT) \
  --traffic-summary $(SWITCH_TRAFFIC_SUMMARY) --out $(SWITCH_TRAFFIC_DIR)

switch-traffic: sdf
	$(SWITCH_LEVEL_CHECK)
	$(SWITCH_TRAFFIC_RUN)

# Clock switch of the final netlist with its delays at both corners: the switch cone, the netlist pair
# under traffic and the RTL pair, in one results file. A failed traffic run goes on to the results, which
# then carry its failures.
switch-results: sdf
	$(SWITCH_LEVEL_CHECK)
	-$(SWITCH_TRAFFIC_RUN)
	$(CHECK_SWITCH) --simulate "$(SIMULATE_4STATE)" --simulate-timed "$(SIMULATE_TIMED)" \
	  --netlist $(SWITCH_NETLIST) --sdf $(SWITCH_DELAYS) --traffic-summary $(SWITCH_TRAFFIC_SUMMARY) \
	  --traffic-switches $(SWITCH_TRAFFIC_SWITCHES) --results $(SWITCH_RESULTS) --out $(CHECK_DIR)/switch_netlist

# Expect the cone and the netlist pair to fail when both enables change 600 ps after their clock edge
SWITCH_FAULTS = $(CHECK_DIR)/switch_netlist_faults

switch-results-faults: sdf-SS
	$(SWITCH_LEVEL_CHECK)
	@mkdir -p $(SWITCH_FAULTS)
	python3 tests/cases/switch_sdf_faults.py --fast-period $(LINK_F_PERIOD_PS) --sdf $(SWITCH_SDF_DIR)/$(TOP)_SS.sdf \
	  --output $(SWITCH_FAULTS)/$(TOP)_SS.sdf
	@if $(CHECK_SWITCH) --simulate "$(SIMULATE_4STATE)" --simulate-timed "$(SIMULATE_TIMED)" \
	    --netlist $(SWITCH_NETLIST) --sdf SS:max:$(SWITCH_FAULTS)/$(TOP)_SS.sdf --switches 20 \
	    --results $(SWITCH_FAULTS)/results.txt --out $(SWITCH_FAULTS) > $(SWITCH_FAULTS)/check.log 2>&1; then \
	  echo "switch-results-faults: the cone check passed a switch whose enables change late"; exit 1; fi
	@grep "^Failure:" $(SWITCH_FAULTS)/results.txt
	@grep -q "^Failure: SS: [1-9][0-9]* phases under $(SWITCH_LIMIT) ps" $(SWITCH_FAULTS)/results.txt \
	  || { echo "switch-results-faults: the cone's short phases were not caught"; exit 1; }
	@if $(CHECK_SWITCH) --traffic --simulate-traffic "$(SIMULATE_TRAFFIC)" --netlist $(SWITCH_NETLIST) \
	    --sdf SS:max:$(SWITCH_FAULTS)/$(TOP)_SS.sdf --switches 2 --traffic-summary $(SWITCH_FAULTS)/pair/summary.json \
	    --out $(SWITCH_FAULTS)/pair > $(SWITCH_FAULTS)/pair.log 2>&1; then \
	  echo "switch-results-faults: the traffic check passed a switch whose enables change late"; exit 1; fi
	@grep -m 1 -o "netlist pair SS: [0-9]* phases under [0-9.]* ps" $(SWITCH_FAULTS)/pair.log
	@grep -q "netlist pair SS: [1-9][0-9]* phases under $(SWITCH_LIMIT) ps" $(SWITCH_FAULTS)/pair.log \
	  || { echo "switch-results-faults: the netlist pair's short phases were not caught"; exit 1; }
	@echo "switch-results-faults: late enables caught"
