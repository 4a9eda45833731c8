# Hobby-LL final netlist equivalence

# Run one thread on each pinned core; give fewer where CORES names fewer
EQUIV_THREADS ?= 8
export EQUIV_THREADS

EQUIV_FINAL := $(BUILD)/equiv_final
EQUIV_FAULTS := $(BUILD)/equiv_final_faults
EQUIV_FAULT_REGISTER := u_rx_path.u_front.crc_target[3]

.PHONY: equiv-final equiv-final-faults

# Prove the final netlist against the RTL as synthesized, with the synthesis stages as hints
equiv-final: $(BUILD)/final.v
	$(EQUIVALENCE) $(EQUIV_FINAL) $(BUILD)/final.v $(BUILD)/stages $(RTL_COPY) 2>&1 \
	  | tee $(EQUIV_FINAL).log | grep --line-buffered "^equiv:"

# Change one gate in the cone of a CRC target register, and expect the check to fail there.
# The fault shows at a port only for a flit whose CRC is one bit off, so the checker finds no
# trace. The fault counts as caught when the proof fails, after it passed on the intact netlist.
equiv-final-faults: equiv-final
	python3 tests/cases/equiv_faults.py --netlist $(BUILD)/final.v --output $(EQUIV_FAULTS).v \
	  --register '$(EQUIV_FAULT_REGISTER)' > $(EQUIV_FAULTS).log 2>&1 || { cat $(EQUIV_FAULTS).log; exit 1; }
	@tail -1 $(EQUIV_FAULTS).log
	@echo "equiv-final-faults: checking the netlist with the fault"
	@if $(EQUIVALENCE) $(EQUIV_FAULTS) $(EQUIV_FAULTS).v $(BUILD)/stages $(RTL_COPY) >> $(EQUIV_FAULTS).log 2>&1; then \
	  echo "equiv-final-faults: the check passed a netlist with a fault"; exit 1; fi
	@grep -qE "^result: (differs|unproven)$$" $(EQUIV_FAULTS)/summary.txt \
	  || { echo "equiv-final-faults: the check came to no verdict, see $(EQUIV_FAULTS).log"; exit 1; }
	@if grep -q "^reasons:.*budget" $(EQUIV_FAULTS)/summary.txt; then \
	  echo "equiv-final-faults: the check ran out of time, see $(EQUIV_FAULTS).log"; exit 1; fi
	@echo "equiv-final-faults: caught the fault in the cone of $(EQUIV_FAULT_REGISTER)"
	@grep -E "^equiv: [0-9]" $(EQUIV_FAULTS).log
