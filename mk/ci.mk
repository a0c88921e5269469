# Checks for every landing

CI_LOGS := $(BUILD)/ci
CI_THREADS ?= 6

.PHONY: ci ci-bench-bank ci-bench-top ci-flow ci-early-bank ci-early-top

# Run the bench and mutant checks beside the partition's flow, then the early checks
ci: test xcheck
	@mkdir -p $(CI_LOGS)
	@echo "ci: bench and mutants beside the partition flow, logs in $(CI_LOGS)"
	@status=0; \
	$(MAKE) --no-print-directory ci-bench > $(CI_LOGS)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-flow > $(CI_LOGS)/flow.log 2>&1 & flow=$$!; \
	wait $$bench || status=1; \
	echo "ci: bench and mutants"; grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)|^ +(fail|note)" $(CI_LOGS)/bench.log || true; \
	wait $$flow || status=1; \
	echo "ci: partition flow"; tail -n 40 $(CI_LOGS)/flow.log; \
	exit $$status
	$(MAKE) --no-print-directory ci-early-bank ci-early-top

# Run lock, design, bench, coverage and mutants at both levels
ci-bench:
	$(SIGNOFF) run signoff/l1d_bank.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bank -j $(CI_THREADS)
	$(SIGNOFF) run signoff/ushuaia_l1d.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top -j $(CI_THREADS)

# Take the partition through placement and the top through its floorplan and pins, and hold both to their targets
# The top uses views of the partition's placement here, since CI routes no partition.
ci-flow: flow-check top-check

# Judge the partition's constraints and taps on its placed database
ci-early-bank:
	$(SIGNOFF) run signoff/l1d_bank.toml --early $(FLOW_RESULTS)/place.odb --out $(BUILD)/signoff/ci_early_bank -j $(CI_THREADS)

# Judge the top's constraints on its synthesized netlist
ci-early-top: top-synth
	$(SIGNOFF) run signoff/ushuaia_l1d.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/ci_early_top -j $(CI_THREADS)
