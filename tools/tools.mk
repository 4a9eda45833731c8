# Hobby-LL tool commands

# Keep every synthesis and layout run on eight pinned cores
CORES ?= 0-7
export CORES

# Price SLVT leakage in synthesis, so that SLVT goes only where timing needs it
SLVT_LEAK_PRICE ?= 0.3
export SLVT_LEAK_PRICE
SYNTH_SETTINGS = SLVT_LEAK_PRICE=$(SLVT_LEAK_PRICE)

# Synthesize: OUT_DIR STAGE_DEPTH SDC RTL_FILES..
SYNTHESIZE = taskset -c $(CORES) gatesyn tools/synth.tcl

# Run one layout stage script
LAYOUT = taskset -c $(CORES) laypnr -threads 8 -exit

# Prove a netlist against the RTL: WORK_DIR NETLIST STAGES_DIR RTL_FILES..
EQUIVALENCE = tools/equiv.sh

# Fail at once when a tool of this include is missing
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr eqcheck; do \
	  command -v $$tool > /dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; \
	  echo "tool-check: $$tool found"; done
