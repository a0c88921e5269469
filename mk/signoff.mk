# Full sign-off from a clean checkout

SIGNOFF_THREADS ?= 8
SIGNOFF_LOGS := $(BUILD)/signoff_logs

.PHONY: signoff signoff-bank signoff-top

# Build both levels to GDS, then run the command and the project's own checks
# Every part runs even when an earlier one fails, so that one run lists every miss.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-bank || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "signoff: logs in $(SIGNOFF_LOGS)"; \
	exit $$status

# Judge the partition on its routed database
signoff-bank: flow-final
	@mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; $(SIGNOFF) run signoff/l1d_bank.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/l1d_bank 2>&1 | tee $(SIGNOFF_LOGS)/l1d_bank.log

# Judge the top with the routed partitions as hardened blocks
signoff-top: top-final
	@mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; $(SIGNOFF) run signoff/ushuaia_l1d.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ushuaia_l1d 2>&1 | tee $(SIGNOFF_LOGS)/ushuaia_l1d.log
