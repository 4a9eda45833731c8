# Hobby-LL project targets

SIGNOFF_OUT := build/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: model function ci signoff signoff-level function-g12 early-g12 check-arrivals-g12 check-arrivals-faults-g12 \
  function-eco1 early-eco1 function-g12-eco1 early-g12-eco1 check-arrivals-g12-eco1 check-arrivals-faults-g12-eco1

# Run the protocol models (outside CI)
model:
	$(MAKE) -C model

# Judge the RTL and its testbench at the level's clock periods
function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(LEVEL)_function

function-g12 early-g12 check-arrivals-g12 check-arrivals-faults-g12:
	$(MAKE) --no-print-directory LEVEL=$(G12) $(subst -g12,,$@)

check-arrivals-g12-eco1 check-arrivals-faults-g12-eco1 early-g12-eco1:
	$(MAKE) --no-print-directory LEVEL=$(G12_ECO_LEVEL) $(subst -g12-eco1,,$@)

# An ECO level's function runs on its patched copy of the sources, without mutants, which the base's run covers
function-eco1:
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) eco-sources
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) CI_FUNCTION_CHECKS=lock,design,bench function

function-g12-eco1:
	$(MAKE) --no-print-directory LEVEL=$(G12_ECO_LEVEL) eco-sources
	$(MAKE) --no-print-directory LEVEL=$(G12_ECO_LEVEL) CI_FUNCTION_CHECKS=lock,design,bench function

early-eco1:
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) early

# Run every CI step and count them. G12's and the ECO levels' function checks each run beside their
# level's early run, which builds in another folder, and the two ECO levels side by side, to keep CI near
# 20 minutes.
ci:
	bash scripts/run_steps.sh function flow-ci equiv early function-g12+early-g12 \
	  function-eco1+early-eco1+function-g12-eco1+early-g12-eco1

include make/checks.mk
include make/bench.mk

# Rebuild the four levels' layouts to GDS and their hand-off views, then judge them all. The base and the
# base's ECO level are synthesized first, side by side, because G12 starts from the base's netlist and G12's
# ECO level from the ECO netlist; the levels then run with BASE_SYNTH_READY=1 and ECO_SYNTH_READY=1, so
# that they read those netlists without checking their synthesis again. Each ECO level edits its start's
# routed layout: it takes the lock that its start holds while it builds that layout, and starts as soon as
# the lock is free, with BASE_ROUTED_READY=1. G12's and G12's ECO level's clock arrivals are compared with
# the base's once all clock checks are done. Each level has its own cores, for its simulations and the
# flow's partial sign-off runs too, since its stages run one after the other; every step that writes a
# netlist or a database keeps its pinned thread count, so only the cores change. The views and the switch
# results are built ahead of each sign-off run, which compares them with the committed ones.
#
# Memory: the flow's partial sign-off runs of all levels take one lock (HEAVY_LOCK), and each level's whole
# sign-off run passes a gate (SIGNOFF_GATE) at least SIGNOFF_GATE_SPACING_S after the level before, with
# SIGNOFF_GATE_GB available. build/signoff_memory.log records the memory in use every 30 s.
BASE_CORES ?= 0-2
G12_CORES ?= 3-6
ECO_CORES ?= 7-10
G12_ECO_CORES ?= 11-14
BASE_ROUTED_LOCK := build/base_routed.lock
G12_ROUTED_LOCK := build/g12_routed.lock
LEVEL_LOCKS := HEAVY_LOCK=build/heavy.lock SIGNOFF_GATE=build/signoff_gate.lock
MEMORY_LOG := build/signoff_memory.log
LEVEL_MAKE = $(MAKE) --no-print-directory $(LEVEL_LOCKS)
signoff:
	@mkdir -p build
	rm -f build/signoff_gate.lock.last
	$(MAKE) --no-print-directory LEVEL=$(TOP) CORES=$(BASE_CORES),$(G12_CORES) synth & base=$$!; \
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) CORES=$(ECO_CORES),$(G12_ECO_CORES) synth; eco=$$?; \
	wait $$base && test $$eco -eq 0
	{ while true; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ { print $$3 }') MB"; sleep 30; done; } \
	  > $(MEMORY_LOG) 2>&1 & memory=$$!; \
	{ echo "signoff: $(TOP) started at $$(date -u +%H:%M:%S)"; flock $(BASE_ROUTED_LOCK) $(LEVEL_MAKE) LEVEL=$(TOP) CORES=$(BASE_CORES) CHECK_CORES=$(BASE_CORES) fill && \
	  $(LEVEL_MAKE) LEVEL=$(TOP) CORES=$(BASE_CORES) CHECK_CORES=$(BASE_CORES) signoff-level; } \
	  > build/signoff_$(TOP).log 2>&1 & base=$$!; \
	{ echo "signoff: $(G12) started at $$(date -u +%H:%M:%S)"; \
	  flock $(G12_ROUTED_LOCK) $(LEVEL_MAKE) LEVEL=$(G12) BASE_SYNTH_READY=1 CORES=$(G12_CORES) CHECK_CORES=$(G12_CORES) fill && \
	  $(LEVEL_MAKE) LEVEL=$(G12) BASE_SYNTH_READY=1 CORES=$(G12_CORES) CHECK_CORES=$(G12_CORES) signoff-level; } \
	  > build/signoff_$(G12).log 2>&1 & g12=$$!; \
	{ sleep 5; echo "signoff: $(ECO_LEVEL) waits for the base's routed layout at $$(date -u +%H:%M:%S)"; \
	  flock $(BASE_ROUTED_LOCK) $(LEVEL_MAKE) LEVEL=$(TOP) CORES=$(BASE_CORES) CHECK_CORES=$(BASE_CORES) fill && \
	  $(LEVEL_MAKE) LEVEL=$(ECO_LEVEL) BASE_ROUTED_READY=1 CORES=$(ECO_CORES) CHECK_CORES=$(ECO_CORES) signoff-level; } \
	  > build/signoff_$(ECO_LEVEL).log 2>&1 & eco=$$!; \
	{ sleep 5; echo "signoff: $(G12_ECO_LEVEL) waits for G12's routed layout at $$(date -u +%H:%M:%S)"; \
	  flock $(G12_ROUTED_LOCK) $(LEVEL_MAKE) LEVEL=$(G12) BASE_SYNTH_READY=1 CORES=$(G12_CORES) \
	  CHECK_CORES=$(G12_CORES) fill && \
	  $(LEVEL_MAKE) LEVEL=$(G12_ECO_LEVEL) BASE_ROUTED_READY=1 ECO_SYNTH_READY=1 CORES=$(G12_ECO_CORES) \
	  CHECK_CORES=$(G12_ECO_CORES) signoff-level; } > build/signoff_$(G12_ECO_LEVEL).log 2>&1; g12eco=$$?; \
	wait $$base; base=$$?; wait $$g12; g12=$$?; wait $$eco; eco=$$?; kill $$memory; \
	tail -n 40 build/signoff_$(TOP).log build/signoff_$(G12).log build/signoff_$(ECO_LEVEL).log \
	  build/signoff_$(G12_ECO_LEVEL).log; \
	echo "signoff: $(TOP) exited $$base, $(G12) exited $$g12, $(ECO_LEVEL) exited $$eco, $(G12_ECO_LEVEL) exited $$g12eco"; \
	sort -k2 -n $(MEMORY_LOG) | tail -1 | sed 's/^/signoff: peak memory in use at /'; \
	test $$base -eq 0 -a $$g12 -eq 0 -a $$eco -eq 0 -a $$g12eco -eq 0
	bash scripts/run_steps.sh check-arrivals-g12 check-arrivals-faults-g12 check-arrivals-g12-eco1 \
	  check-arrivals-faults-g12-eco1

signoff-level:
	@echo "signoff-level: $(LEVEL) started at $$(date -u +%H:%M:%S)"
	$(MAKE) --no-print-directory gds views switch-results final-picture
	@echo "signoff-level: $(LEVEL) has its layout, views and switch results at $$(date -u +%H:%M:%S)"
	bash scripts/run_steps.sh signoff-full checks check-faults equiv-final-faults
	@echo "signoff-level: $(LEVEL) ended at $$(date -u +%H:%M:%S)"
