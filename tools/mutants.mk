# Hobby-LL mutant proofs

MUTANT_PROOF = $(abspath tools/mutant_proof.sh)
MUTANT_DIR := $(abspath $(BUILD)/mutants)
# The proofs take the level's RTL: rtl/ itself, or at the ECO level the patched copy beside it
MUTANT_SRC := $(patsubst %/,%,$(dir $(abspath $(CHECK_RTL))))
MUTANTS := $(sort $(basename $(notdir $(wildcard tests/mutants/*.patch))))
MUTANT_FAULTS := $(sort $(basename $(notdir $(wildcard tests/mutants/faults/*.patch))))

# Run three proofs at a time, one thread each, on the check cores
MUTANT_JOBS ?= 3
MUTANT_CORES ?= $(CHECK_CORES)
MUTANT_THREADS ?= 1
MUTANT_WALL_S ?= 900
export MUTANT_CORES MUTANT_THREADS MUTANT_WALL_S

.PHONY: mutant-proofs mutant-proofs-faults

# Run the proofs of a list of patches side by side, in the folder that holds the level's rtl/: DIR PATCH_DIR NAMES..
define run_mutants
	@test -d $(MUTANT_SRC)/rtl || { echo "mutant proofs: no RTL in $(MUTANT_SRC)"; exit 1; }
	@mkdir -p $(1)
	@printf '%s\n' $(3) | xargs -P $(MUTANT_JOBS) -I NAME sh -c \
	  'cd $(MUTANT_SRC) && $(MUTANT_PROOF) $(1)/NAME $(abspath $(2))/NAME.patch 2>&1 | tee $(1)/NAME.log | grep --line-buffered "^mutant "' || true
	@$(MUTANT_PROOF) --table $(1) $(3) | tee $(1)/summary.txt
endef

# Prove each surviving mutant equal to the RTL from reset. A proof that ends undecided or out of
# time counts as unproven, and the target fails unless every mutant is proven.
mutant-proofs:
	@test -n "$(MUTANTS)" || { echo "mutant-proofs: no patch in tests/mutants"; exit 1; }
	$(call run_mutants,$(MUTANT_DIR),tests/mutants,$(MUTANTS))
	@failed=0; for name in $(MUTANTS); do \
	  result=$$(sed -n 's/^result: //p' $(MUTANT_DIR)/$$name/summary.txt 2>/dev/null); \
	  if [ "$$result" != proven ]; then echo "mutant-proofs: $$name is $${result:-not run}"; failed=1; fi; \
	done; exit $$failed

# Run the same flow on mutants that the testbench catches, and pass only where the checker finds a difference
mutant-proofs-faults:
	@test -n "$(MUTANT_FAULTS)" || { echo "mutant-proofs-faults: no patch in tests/mutants/faults"; exit 1; }
	$(call run_mutants,$(MUTANT_DIR)/faults,tests/mutants/faults,$(MUTANT_FAULTS))
	@failed=0; for name in $(MUTANT_FAULTS); do \
	  result=$$(sed -n 's/^result: //p' $(MUTANT_DIR)/faults/$$name/summary.txt 2>/dev/null); \
	  if [ "$$result" = differs ]; then echo "mutant-proofs-faults: $$name caught"; \
	  else echo "mutant-proofs-faults: $$name not caught ($${result:-not run})"; failed=1; fi; \
	done; exit $$failed
