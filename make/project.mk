# Hobby-LL project targets

CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: model function ci signoff-function

# Run the protocol models (outside CI)
model:
	$(MAKE) -C model

# Judge the RTL and its testbench
function:
	signoff run $(CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# Run every CI step, one after the other, and count them
ci:
	bash scripts/run_steps.sh function flow-ci equiv early

include make/checks.mk

# Rebuild the layout to GDS and the hand-off views, then judge it all. The views and the
# switch results are built first, because the sign-off run compares them with the committed ones.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory gds views switch-results final-picture
	bash scripts/run_steps.sh signoff-full checks check-faults
