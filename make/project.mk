# Hobby-LL project targets

SIGNOFF_OUT := build/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: model function ci signoff signoff-level function-g12 early-g12 check-arrivals-g12 check-arrivals-faults-g12 \
  function-eco1 early-eco1

# Run the protocol models (outside CI)
model:
	$(MAKE) -C model

# Judge the RTL and its testbench at the level's clock periods
function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(LEVEL)_function

function-g12 early-g12 check-arrivals-g12 check-arrivals-faults-g12:
	$(MAKE) --no-print-directory LEVEL=$(G12) $(subst -g12,,$@)

# The ECO level's function runs on its patched copy of the sources, without mutants, which the base's run covers
function-eco1:
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) eco-sources
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) CI_FUNCTION_CHECKS=lock,design,bench function

early-eco1:
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) early

# Run every CI step and count them. G12's and the ECO level's function checks each run beside their
# level's early run, which builds in another folder, to keep CI near 20 minutes.
ci:
	bash scripts/run_steps.sh function flow-ci equiv early function-g12+early-g12 function-eco1+early-eco1

include make/checks.mk

# Rebuild the three levels' layouts to GDS and their hand-off views, then judge them all. The base is
# synthesized first, because G12 starts from its netlist; G12 then runs with BASE_SYNTH_READY=1, so that
# it reads that netlist without checking the base's synthesis again. The ECO edits the base's routed
# layout: it takes the lock that the base holds while it builds that layout, and starts as soon as the
# lock is free, with BASE_ROUTED_READY=1. G12's clock arrival is compared with the base's once both clock
# checks are done. Each level has its own cores, for its simulations too, since its stages run one after
# the other. The views and the switch results are built ahead of each sign-off run, which compares them
# with the committed ones.
BASE_CORES ?= 0-4
BASE_CHECK_CORES ?= 0-4
G12_CORES ?= 5-9
G12_CHECK_CORES ?= 5-9
ECO_CORES ?= 10-14
ECO_CHECK_CORES ?= 10-14
BASE_ROUTED_LOCK := build/base_routed.lock
signoff:
	$(MAKE) --no-print-directory LEVEL=$(TOP) synth
	{ flock $(BASE_ROUTED_LOCK) $(MAKE) --no-print-directory LEVEL=$(TOP) CORES=$(BASE_CORES) fill && \
	  $(MAKE) --no-print-directory LEVEL=$(TOP) CORES=$(BASE_CORES) CHECK_CORES=$(BASE_CHECK_CORES) signoff-level; } \
	  > build/signoff_$(TOP).log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory LEVEL=$(G12) BASE_SYNTH_READY=1 CORES=$(G12_CORES) CHECK_CORES=$(G12_CHECK_CORES) signoff-level \
	  > build/signoff_$(G12).log 2>&1 & g12=$$!; \
	{ sleep 5; flock $(BASE_ROUTED_LOCK) $(MAKE) --no-print-directory LEVEL=$(TOP) CORES=$(BASE_CORES) fill && \
	  $(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) BASE_ROUTED_READY=1 CORES=$(ECO_CORES) CHECK_CORES=$(ECO_CHECK_CORES) \
	  signoff-level; } > build/signoff_$(ECO_LEVEL).log 2>&1; eco=$$?; \
	wait $$base; base=$$?; wait $$g12; g12=$$?; \
	tail -n 40 build/signoff_$(TOP).log build/signoff_$(G12).log build/signoff_$(ECO_LEVEL).log; \
	echo "signoff: $(TOP) exited $$base, $(G12) exited $$g12, $(ECO_LEVEL) exited $$eco"; \
	test $$base -eq 0 -a $$g12 -eq 0 -a $$eco -eq 0
	bash scripts/run_steps.sh check-arrivals-g12 check-arrivals-faults-g12

signoff-level:
	$(MAKE) --no-print-directory gds views switch-results final-picture
	bash scripts/run_steps.sh signoff-full checks check-faults equiv-final-faults
