# Hobby-LL bench runs at chosen seeds, outside CI

# The level's bench: tb/, or at an ECO level the patched copy in its folder. The period is the level's.
BENCH_TB ?= $(if $(IS_ECO),$(ECO_SOURCES)/tb,tb)
BENCH_PERIOD_NS = $(shell echo '$(LINK_F_PERIOD_PS)' | awk '/^[0-9]+(\.[0-9]+)?$$/ { printf "%.4f", $$1 / 1000 }')
BENCH_SEEDS_DIR = $(CHECK_DIR)/bench_seeds

# Seeds of ECO 1's runs: every run at seeds 1 to 8 and the reset runs also at 9 to 40 in Verilator, and
# every run at seeds 1 to 4 in the four-state simulator
BENCH_SEEDS ?= ALL=1-8 reset_cfg=9-40 reset_link=9-40
BENCH_4STATE_SEEDS ?= ALL=1-4
BENCH_CORES ?= $(CHECK_CORES)

.PHONY: bench-seeds bench-seeds-4state

bench-seeds: $(if $(IS_ECO),eco-sources)
	@test -n "$(BENCH_PERIOD_NS)" || { echo "$@: LINK_F_PERIOD_PS ('$(LINK_F_PERIOD_PS)') is no period in ps"; exit 1; }
	taskset -c $(BENCH_CORES) python3 scripts/run_bench.py --rtl $(CHECK_RTL) --tb $(BENCH_TB) --period $(BENCH_PERIOD_NS) \
	  $(addprefix --run ,$(BENCH_SEEDS)) --show-errors 5 --out $(BENCH_SEEDS_DIR)/verilator

bench-seeds-4state: $(if $(IS_ECO),eco-sources)
	@test -n "$(BENCH_PERIOD_NS)" || { echo "$@: LINK_F_PERIOD_PS ('$(LINK_F_PERIOD_PS)') is no period in ps"; exit 1; }
	python3 scripts/run_bench.py --rtl $(CHECK_RTL) --tb $(BENCH_TB) --period $(BENCH_PERIOD_NS) \
	  --simulate "$(SIMULATE_4STATE)" $(addprefix --run ,$(BENCH_4STATE_SEEDS)) --show-errors 5 --out $(BENCH_SEEDS_DIR)/four_state

# Two blocks of the level's RTL over a channel of 7 and of 2 link clocks, at the level's clk_lnk_f period: no
# replay at RETRY_TIMEOUT 2L + 13, and a replay in every run one link clock below it
.PHONY: pair-ack-bound
pair-ack-bound: $(if $(IS_ECO),eco-sources)
	@test -n "$(BENCH_PERIOD_NS)" || { echo "$@: LINK_F_PERIOD_PS ('$(LINK_F_PERIOD_PS)') is no period in ps"; exit 1; }
	taskset -c $(BENCH_CORES) python3 scripts/run_ack_bound.py --rtl $(CHECK_RTL) --period $(BENCH_PERIOD_NS) --out $(CHECK_DIR)/ack_bound

# The same two blocks with one flit to end B corrupted: one RETRY_REQ and one replay at end B's RETRY_TIMEOUT
# 2L + 11 (2L + R + 3 with R = 8), and repeated requests in every run one link clock below it
.PHONY: pair-request-bound
pair-request-bound: $(if $(IS_ECO),eco-sources)
	@test -n "$(BENCH_PERIOD_NS)" || { echo "$@: LINK_F_PERIOD_PS ('$(LINK_F_PERIOD_PS)') is no period in ps"; exit 1; }
	taskset -c $(BENCH_CORES) python3 scripts/run_ack_bound.py --bound request --rtl $(CHECK_RTL) --period $(BENCH_PERIOD_NS) \
	  --out $(CHECK_DIR)/request_bound
