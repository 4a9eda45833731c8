# Hobby-LL project targets

SIGNOFF_OUT := build/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: model function ci signoff signoff-level function-eco1 flow-ci-eco1 equiv-eco1 early-eco1 \
  function-g12-eco1 early-g12-eco1 check-arrivals-g12-eco1 check-arrivals-faults-g12-eco1

# Run the protocol models (outside CI)
model:
	$(MAKE) -C model

# Judge the RTL and its testbench at the level's clock periods
function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(LEVEL)_function

# The hand-off levels, revision 3 of each grade, each on its patched copy of the sources. G12's runs without
# mutants, which the base grade's run covers on the same RTL.
function-eco1 flow-ci-eco1 equiv-eco1 early-eco1:
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) $(subst -eco1,,$@)

function-g12-eco1:
	$(MAKE) --no-print-directory LEVEL=$(G12_ECO_LEVEL) CI_FUNCTION_CHECKS=lock,design,bench function

check-arrivals-g12-eco1 check-arrivals-faults-g12-eco1 early-g12-eco1:
	$(MAKE) --no-print-directory LEVEL=$(G12_ECO_LEVEL) $(subst -g12-eco1,,$@)

# Run every CI step and count them. G12's function checks run beside its early run, which builds in
# another folder, to keep CI near 20 minutes.
ci:
	bash scripts/run_steps.sh function-eco1 flow-ci-eco1 equiv-eco1 early-eco1 function-g12-eco1+early-g12-eco1

include make/checks.mk
include make/bench.mk

# Rebuild the two hand-off levels' layouts to GDS and their hand-off views, then judge them. The base
# grade's level is synthesized first, because G12's level starts from its netlist and then runs with
# ECO_SYNTH_READY=1, reading that netlist without checking its synthesis again. G12's clock arrivals are
# compared with the base grade's once both levels' clock checks are done. Each level has its own cores, for
# its simulations and the flow's partial sign-off runs too, since its stages run one after the other; every
# step that writes a netlist or a database keeps its pinned thread count, so only the cores change. The
# views and the switch results are built ahead of each sign-off run, which compares them with the committed
# ones. The revision 1 levels, hobby_ll and hobby_ll_g12, are rebuilt by make signoff at the commit of
# release 1.4.
#
# Memory: the flow's partial sign-off runs of both levels take one lock (HEAVY_LOCK), and each level's whole
# sign-off run passes a gate (SIGNOFF_GATE) at least SIGNOFF_GATE_SPACING_S after the level before, with
# SIGNOFF_GATE_GB available. build/signoff_memory.log records the memory in use every 30 s.
ECO_CORES ?= 0-6
G12_ECO_CORES ?= 7-14
LEVEL_LOCKS := HEAVY_LOCK=build/heavy.lock SIGNOFF_GATE=build/signoff_gate.lock
MEMORY_LOG := build/signoff_memory.log
LEVEL_MAKE = $(MAKE) --no-print-directory $(LEVEL_LOCKS)
signoff:
	@mkdir -p build
	rm -f build/signoff_gate.lock.last
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) CORES=$(ECO_CORES),$(G12_ECO_CORES) synth
	{ while true; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ { print $$3 }') MB"; sleep 30; done; } \
	  > $(MEMORY_LOG) 2>&1 & memory=$$!; \
	{ echo "signoff: $(ECO_LEVEL) started at $$(date -u +%H:%M:%S)"; \
	  $(LEVEL_MAKE) LEVEL=$(ECO_LEVEL) CORES=$(ECO_CORES) CHECK_CORES=$(ECO_CORES) signoff-level; } \
	  > build/signoff_$(ECO_LEVEL).log 2>&1 & eco=$$!; \
	{ echo "signoff: $(G12_ECO_LEVEL) started at $$(date -u +%H:%M:%S)"; \
	  $(LEVEL_MAKE) LEVEL=$(G12_ECO_LEVEL) ECO_SYNTH_READY=1 CORES=$(G12_ECO_CORES) CHECK_CORES=$(G12_ECO_CORES) \
	  signoff-level; } > build/signoff_$(G12_ECO_LEVEL).log 2>&1; g12eco=$$?; \
	wait $$eco; eco=$$?; kill $$memory; \
	tail -n 40 build/signoff_$(ECO_LEVEL).log build/signoff_$(G12_ECO_LEVEL).log; \
	echo "signoff: $(ECO_LEVEL) exited $$eco, $(G12_ECO_LEVEL) exited $$g12eco"; \
	sort -k2 -n $(MEMORY_LOG) | tail -1 | sed 's/^/signoff: peak memory in use at /'; \
	test $$eco -eq 0 -a $$g12eco -eq 0
	bash scripts/run_steps.sh check-arrivals-g12-eco1 check-arrivals-faults-g12-eco1

signoff-level:
	@echo "signoff-level: $(LEVEL) started at $$(date -u +%H:%M:%S)"
	$(MAKE) --no-print-directory gds views switch-results final-picture
	@echo "signoff-level: $(LEVEL) has its layout, views and switch results at $$(date -u +%H:%M:%S)"
	bash scripts/run_steps.sh signoff-full checks check-faults equiv-final-faults
	@echo "signoff-level: $(LEVEL) ended at $$(date -u +%H:%M:%S)"
