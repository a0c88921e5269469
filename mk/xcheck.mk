# Four-state reset check in Icarus

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_RTL := rtl/l1d_pkg.sv rtl/l1d_clock_gate.sv rtl/l1d_sync.sv rtl/l1d_reset_sync.sv rtl/l1d_tag_sram.sv \
  rtl/l1d_data_sram.sv rtl/bank_tag.sv rtl/bank_mshr.sv rtl/bank_data.sv rtl/bank_xbar_sector.sv rtl/bank_xbar.sv rtl/l1d_bank.sv \
  rtl/l1d_input.sv rtl/l1d_agen.sv rtl/l1d_match.sv rtl/l1d_select.sv rtl/l1d_beat_fold.sv rtl/l1d_row_or.sv \
  rtl/l1d_merge.sv rtl/l1d_link.sv rtl/l1d_ring.sv rtl/ushuaia_l1d.sv
XCHECK_BENCH := tb/l1d_tb_faults_pkg.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeram_32x46.sv tests/xcheck/icg_model.sv \
  tests/xcheck/ushuaia_l1d_xcheck.sv

# Run the check on a tree: $(call xcheck_run,ROOT,LOG)
define xcheck_run
	mkdir -p $(dir $(2))
	cd $(1) && iverilog -g2012 -o $(abspath $(2)).vvp -s ushuaia_l1d_xcheck $(XCHECK_RTL) $(addprefix $(CURDIR)/,$(XCHECK_BENCH))
	vvp -n $(abspath $(2)).vvp > $(2) 2>&1 || true
	cat $(2)
endef

.PHONY: xcheck xcheck-fault

# Check that no control output is unknown after reset from an all-X start
xcheck:
	@echo "xcheck: Icarus, four-state, from an unknown power-up state"
	$(call xcheck_run,$(CURDIR),$(XCHECK_DIR)/xcheck.log)
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log || { echo "xcheck: FAILED"; exit 1; }

# Show that the check fails on a clock gate that stays closed in reset
xcheck-fault:
	rm -rf $(XCHECK_DIR)/fault && mkdir -p $(XCHECK_DIR)/fault
	cp -r rtl $(XCHECK_DIR)/fault/
	cd $(XCHECK_DIR)/fault && patch -p1 -s < $(CURDIR)/tests/faults/xcheck_gate_closed_in_reset.patch
	$(call xcheck_run,$(XCHECK_DIR)/fault,$(XCHECK_DIR)/fault.log)
	@if grep -q "^XCHECK PASS" $(XCHECK_DIR)/fault.log; then echo "xcheck-fault: the check missed the fault"; exit 1; \
	else echo "xcheck-fault: the check caught the fault, as it must"; fi
