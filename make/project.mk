# Hobby-LL project targets

SIGNOFF_OUT := build/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
G12 := hobby_ll_g12

.PHONY: model function ci signoff signoff-level function-g12 early-g12 check-arrivals-g12 check-arrivals-faults-g12

# Run the protocol models (outside CI)
model:
	$(MAKE) -C model

# Judge the RTL and its testbench at the level's clock periods
function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(LEVEL)_function

function-g12 early-g12 check-arrivals-g12 check-arrivals-faults-g12:
	$(MAKE) --no-print-directory LEVEL=$(G12) $(subst -g12,,$@)

# Run every CI step, one after the other, and count them
ci:
	bash scripts/run_steps.sh function flow-ci equiv early function-g12 early-g12

include make/checks.mk

# Rebuild both levels' layouts to GDS and their hand-off views, then judge them all. The base is
# synthesized first, because G12 starts from its netlist; the two levels then run side by side,
# G12 with BASE_SYNTH_READY=1, so that it reads that netlist without checking the base's synthesis again,
# and G12's clock arrival is compared with the base's once both clock checks are done. Each level
# has its layout cores for its simulations too, since its stages run one after the other.
# The views and the switch results are built ahead of each sign-off run, which compares them with
# the committed ones.
BASE_CORES ?= 0-6
BASE_CHECK_CORES ?= 0-6
G12_CORES ?= 7-14
G12_CHECK_CORES ?= 7-14
signoff:
	$(MAKE) --no-print-directory LEVEL=$(TOP) synth
	$(MAKE) --no-print-directory LEVEL=$(TOP) CORES=$(BASE_CORES) CHECK_CORES=$(BASE_CHECK_CORES) signoff-level > build/signoff_$(TOP).log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory LEVEL=$(G12) BASE_SYNTH_READY=1 CORES=$(G12_CORES) CHECK_CORES=$(G12_CHECK_CORES) signoff-level > build/signoff_$(G12).log 2>&1; g12=$$?; \
	wait $$base; base=$$?; \
	tail -n 40 build/signoff_$(TOP).log build/signoff_$(G12).log; \
	echo "signoff: $(TOP) exited $$base, $(G12) exited $$g12"; \
	test $$base -eq 0 -a $$g12 -eq 0
	bash scripts/run_steps.sh check-arrivals-g12 check-arrivals-faults-g12

signoff-level:
	$(MAKE) --no-print-directory gds views switch-results final-picture
	bash scripts/run_steps.sh signoff-full checks check-faults equiv-final-faults
