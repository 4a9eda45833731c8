# Revision 3 levels: hobby_ll_eco1 for the base grade and hobby_ll_g12_eco1 for G12, laid out from a
# patched copy of the released RTL. The copy takes ECO 1's change (eco/rtl.patch) and then the mends of
# revision 3 (eco/revision3_rtl.patch); the testbench copy takes eco/tb.patch and eco/revision3_tb.patch.
# rtl/ and tb/ stay as released for revision 1.

REVISION_RTL_PATCHES := eco/rtl.patch eco/revision3_rtl.patch
REVISION_TB_PATCHES := eco/tb.patch eco/revision3_tb.patch

$(ECO_SOURCES)/rtl.applied: $(KEYS)/eco_rtl.key
	rm -rf $(ECO_SOURCES)/rtl $@
	mkdir -p $(ECO_SOURCES)
	cp -r rtl $(ECO_SOURCES)/rtl
	for file in $(REVISION_RTL_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$file || exit 1; done
	touch $@

$(ECO_SOURCES)/tb.applied: $(KEYS)/eco_tb.key
	rm -rf $(ECO_SOURCES)/tb $@
	mkdir -p $(ECO_SOURCES)
	cp -r tb $(ECO_SOURCES)/tb
	for file in $(REVISION_TB_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$file || exit 1; done
	touch $@

$(RTL): $(ECO_SOURCES)/rtl.applied ;

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/rtl.applied $(ECO_SOURCES)/tb.applied

# The sign-off run, the checks and the mutant proofs read the patched copy, testbench included
signoff-full checks check-faults mutant-proofs mutant-proofs-faults function: eco-sources

# The revision 3 bench on revision 2 (ECO 1's change alone) at the level's period: each run that tests the
# mends must fail there, with the error line or case result given after its name ('.' stands for a space)
REVISION2_DIR = $(CHECK_DIR)/bench_revision2
REVISION2_EXPECT ?= 'rate|rate:.case.lost_header.failed' 'rate|rate:.case.lossy_traffic.failed' \
  'crc|repeated.a.retry.request.[0-9]+.link.clocks.after.the.last' \
  'peer_init|repeated.a.retry.request.[0-9]+.link.clocks.after.the.last' \
  'reset_cfg|cfg_ack.is.1.when.rst_cfg_n.asserts.at.power-up' 'reset_cfg|cfg_ack.is.1.when.rst_cfg_n.asserts.in.a.read' \
  'window|did.not.replay.its.stalled.window'

.PHONY: bench-revision2
bench-revision2: eco-sources
	@test -n "$(BENCH_PERIOD_NS)" || { echo "$@: LINK_F_PERIOD_PS ('$(LINK_F_PERIOD_PS)') is no period in ps"; exit 1; }
	rm -rf $(REVISION2_DIR) && mkdir -p $(REVISION2_DIR)
	cp -r rtl $(REVISION2_DIR)/rtl
	patch -p1 --forward --no-backup-if-mismatch -d $(REVISION2_DIR) < eco/rtl.patch
	@runs=$$(for item in $(REVISION2_EXPECT); do echo "--run $${item%%|*}=1"; done | sort -u); \
	if taskset -c $(BENCH_CORES) python3 scripts/run_bench.py --rtl $(REVISION2_DIR)/rtl --tb $(ECO_SOURCES)/tb \
	    --period $(BENCH_PERIOD_NS) $$runs --show-errors 40 --out $(REVISION2_DIR)/runs > $(REVISION2_DIR)/run.log 2>&1; then \
	  cat $(REVISION2_DIR)/run.log; echo "$@: the revision 3 bench passed on revision 2"; exit 1; fi
	@cat $(REVISION2_DIR)/run.log
	@for item in $(REVISION2_EXPECT); do run=$${item%%|*}; pattern=$${item#*|}; \
	  grep -Eq "$$pattern" $(REVISION2_DIR)/runs/$${run}_1.log \
	    || { echo "$@: run $$run did not fail with /$$pattern/ on revision 2"; exit 1; }; \
	  echo "$@: run $$run fails on revision 2 with /$$pattern/"; done

# The revision 3 bench's ack_round_trip case with RETRY_TIMEOUT at the RETRY_REQ round trip plus one, which
# leaves out the acknowledge round trip: the block must replay on a link without errors
OLD_BOUND_DIR = $(CHECK_DIR)/bench_old_bound
OLD_BOUND_EXPECT ?= 'case.ack_round_trip:.channel.latency.[0-9]+:.block.sent.REPLAY_START.from.[0-9]+.on.a.link.without.errors'

.PHONY: bench-old-bound
bench-old-bound: eco-sources
	@test -n "$(BENCH_PERIOD_NS)" || { echo "$@: LINK_F_PERIOD_PS ('$(LINK_F_PERIOD_PS)') is no period in ps"; exit 1; }
	rm -rf $(OLD_BOUND_DIR) && mkdir -p $(OLD_BOUND_DIR)
	@if taskset -c $(BENCH_CORES) python3 scripts/run_bench.py --rtl $(CHECK_RTL) --tb $(ECO_SOURCES)/tb \
	    --period $(BENCH_PERIOD_NS) --run window=1 --plusarg +timeout_bound=request --show-errors 10 \
	    --out $(OLD_BOUND_DIR)/runs > $(OLD_BOUND_DIR)/run.log 2>&1; then \
	  cat $(OLD_BOUND_DIR)/run.log; echo "$@: the case passed at the RETRY_REQ round trip plus one"; exit 1; fi
	@cat $(OLD_BOUND_DIR)/run.log
	@grep -Eq $(OLD_BOUND_EXPECT) $(OLD_BOUND_DIR)/runs/window_1.log \
	  || { echo "$@: the window run did not fail with /$(OLD_BOUND_EXPECT)/"; exit 1; }
	@echo "$@: the block replays on a link without errors at the RETRY_REQ round trip plus one"
