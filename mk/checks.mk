# Own sign-off checks across both levels

CHECKS := $(BUILD)/checks
CHECKS_JOBS ?= 2
CHECKS_PYTHON := python3
CHECKS_SCRIPTS := scripts/checks

# Databases of both levels, from the stage that CHECKS_STAGE names
CHECKS_STAGE ?= final
CHECKS_BANK_ODB ?= build/flow/results/asap7/l1d_bank/base/$(CHECKS_STAGE).odb
CHECKS_TOP_ODB ?= build/topflow/results/asap7/ushuaia_l1d/base/$(CHECKS_STAGE).odb
CHECKS_BANK_FLOORPLAN ?= build/flow/results/asap7/l1d_bank/base/floorplan.odb
CHECKS_BANK_VIEW ?= build/topflow/views/l1d_bank_typical.lib
CHECKS_VIEWS := $(CHECKS)/$(CHECKS_STAGE)
CHECKS_BANK_NETLIST ?= $(CHECKS_VIEWS)/l1d_bank.v
CHECKS_TOP_NETLIST ?= $(CHECKS_VIEWS)/ushuaia_l1d.v

# Parasitics and clocks
# The routed databases are timed with the parasitics that signoff extracted from them, one file a corner. Before
# routing, wires are estimated from the placement, and clocks stay ideal until a tree is built.
ifeq ($(CHECKS_STAGE),final)
CHECKS_PARASITICS ?= extracted
CHECKS_BANK_SPEF ?= build/signoff/l1d_bank/parasitics/CORNER.spef
CHECKS_TOP_SPEF ?= build/signoff/ushuaia_l1d/parasitics/CORNER.spef
else
CHECKS_PARASITICS ?= estimated
CHECKS_BANK_SPEF ?= $(CHECKS_VIEWS)/l1d_bank.spef
CHECKS_TOP_SPEF ?= $(CHECKS_VIEWS)/ushuaia_l1d.spef
endif
CHECKS_CLOCKS ?= $(if $(filter floorplan pins pdn global place,$(CHECKS_STAGE)),ideal,propagated)
CHECKS_TIMING = --top-netlist $(CHECKS_TOP_NETLIST) --bank-netlist $(CHECKS_BANK_NETLIST) \
  --top-spef $(CHECKS_TOP_SPEF) --bank-spef $(CHECKS_BANK_SPEF) --parasitics $(CHECKS_PARASITICS) \
  --clocks $(CHECKS_CLOCKS)

CHECKS_KIT_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib

# Write a level's netlist, and before routing its estimated parasitics: $(call checks_view,ODB,NETLIST,SPEF,LIBS)
define checks_view
	@mkdir -p $(dir $(2))
	@echo "own checks: writing $(2) from $(1)"
	@CHECKS_ODB=$(1) CHECKS_NETLIST=$(2) CHECKS_SPEF=$(if $(filter estimated,$(CHECKS_PARASITICS)),$(3)) \
	  CHECKS_LIBS="$(4)" openroad -exit -no_splash $(CHECKS_SCRIPTS)/views.tcl > $(2).log 2>&1 \
	  || { echo "own checks: openroad stopped, see $(2).log FAIL"; rm -f $(2); exit 1; }
endef

.PHONY: own-checks checks-views checks-scan checks-flat-timing checks-skew checks-power checks-layout checks-faults

# Run every check, go on past a failure, and list their verdicts
# A check that stopped before its verdict line counts as failed.
CHECKS_ALL := checks-layout checks-scan checks-flat-timing checks-skew checks-power
own-checks:
	@mkdir -p $(CHECKS)
	@status=0; \
	for check in $(CHECKS_ALL); do \
	  echo "own checks: $$check"; \
	  set -o pipefail; $(MAKE) --no-print-directory $$check 2>&1 | tee $(CHECKS)/$$check.log || status=1; \
	done; \
	echo "own checks: verdicts at stage $(CHECKS_STAGE)"; \
	for check in $(CHECKS_ALL); do \
	  grep -h -E "^(layout figures|scan shift|flat timing|clock skew|idle power): .*(PASS|FAIL)$$" \
	    $(CHECKS)/$$check.log || echo "$$check: stopped before its verdict, see $(CHECKS)/$$check.log FAIL"; \
	done; \
	exit $$status

# Refuse a missing database with a verdict
build/%.odb:
	@echo "own checks: no database $@ FAIL"
	@exit 1

$(CHECKS_VIEWS)/l1d_bank.v: $(CHECKS_BANK_ODB) $(CHECKS_SCRIPTS)/views.tcl
	$(call checks_view,$<,$@,$(CHECKS_VIEWS)/l1d_bank.spef,$(CHECKS_KIT_LIBS))

$(CHECKS_VIEWS)/ushuaia_l1d.v: $(CHECKS_TOP_ODB) $(CHECKS_SCRIPTS)/views.tcl
	$(call checks_view,$<,$@,$(CHECKS_VIEWS)/ushuaia_l1d.spef,$(CHECKS_KIT_LIBS) $(CHECKS_BANK_VIEW))

checks-views: $(CHECKS_BANK_NETLIST) $(CHECKS_TOP_NETLIST)

# Shift a pattern through every chain, at the partition alone and at the top with its eight copies
checks-scan: checks-views
	@status=0; \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py --netlist $(CHECKS_BANK_NETLIST) --top l1d_bank --clock clk \
	  --work $(CHECKS_VIEWS)/scan/l1d_bank || status=1; \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py --netlist $(CHECKS_TOP_NETLIST) --netlist $(CHECKS_BANK_NETLIST) \
	  --top ushuaia_l1d --clock clk --clock ring_clk --work $(CHECKS_VIEWS)/scan/ushuaia_l1d || status=1; \
	exit $$status

# Time both levels flat, one session for each mode and corner, and judge setup, hold and the port budgets
CHECKS_FLAT := $(CHECKS_VIEWS)/flat
CHECKS_FLAT_INPUTS = $(CHECKS_BANK_NETLIST) $(CHECKS_TOP_NETLIST) constraints/ushuaia_l1d.sdc signoff/l1d_bank.toml \
  $(CHECKS_SCRIPTS)/flat_timing.tcl $(CHECKS_SCRIPTS)/flat_timing.py
checks-flat-timing: checks-views
	@rm -f $(CHECKS_FLAT)/sessions.done
	@$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py run --work $(CHECKS_FLAT) $(CHECKS_TIMING) \
	  --jobs $(CHECKS_JOBS) && touch $(CHECKS_FLAT)/sessions.done; \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py timing --work $(CHECKS_FLAT)

# Measure skew and insertion over every register and macro clock pin, from the same sessions
checks-skew: checks-views
	@if [ -z "$$(find $(CHECKS_FLAT)/sessions.done -newer $(CHECKS_TOP_NETLIST) 2>/dev/null)" ]; then \
	  rm -f $(CHECKS_FLAT)/sessions.done; \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py run --work $(CHECKS_FLAT) $(CHECKS_TIMING) \
	    --jobs $(CHECKS_JOBS) && touch $(CHECKS_FLAT)/sessions.done; \
	fi; \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/flat_timing.py skew --work $(CHECKS_FLAT)

# Trace the workload's full-load and idle windows in the bench, then time their power on the netlists
checks-power: checks-views
	@$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/idle_power.py trace --work $(CHECKS)/power --jobs $(CHECKS_JOBS) && \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/idle_power.py power --work $(CHECKS)/power \
	  $(subst CORNER,TT,$(CHECKS_TIMING))

# Read the Vt mix, utilization, channel widths and routing layers from the databases
checks-layout:
	@$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/layout_figures.py --bank $(CHECKS_BANK_ODB) \
	  --bank-floorplan $(CHECKS_BANK_FLOORPLAN) --top $(CHECKS_TOP_ODB)

# Show each check failing on its bad input
checks-faults:
	$(PYTEST) -v tests/test_checks.py
