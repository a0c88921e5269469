# Hand-off views

VIEWS_DIR := $(CURDIR)/build/views
VIEWS_THREADS ?= 2
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# Level settings
# The top's timing views and constraints read the partition's hand-off views of the same corner.
views-l1d_bank: private VIEWS_LEVEL := l1d_bank
views-l1d_bank: private VIEWS_RESULTS = $(FLOW_RESULTS)
views-l1d_bank: private VIEWS_CONFIG = $(FLOW_CONFIG)
views-l1d_bank: private VIEWS_ROUTE_TARGET := flow-final
views-l1d_bank: private VIEWS_SUPPLY_LAYERS := M5
views-l1d_bank: private VIEWS_MACRO_LIBS :=

views-ushuaia_l1d: private VIEWS_LEVEL := ushuaia_l1d
views-ushuaia_l1d: private VIEWS_RESULTS = $(TOP_RESULTS)
views-ushuaia_l1d: private VIEWS_CONFIG = $(TOP_CONFIG)
views-ushuaia_l1d: private VIEWS_ROUTE_TARGET := top-final
views-ushuaia_l1d: private VIEWS_SUPPLY_LAYERS := M8 M9
views-ushuaia_l1d: private VIEWS_MACRO_LIBS = $(VIEWS_DIR)/l1d_bank/l1d_bank_CORNER.lib

VIEWS_OUT = $(VIEWS_DIR)/$(VIEWS_LEVEL)
VIEWS_WORK = $(VIEWS_DIR)/work/$(VIEWS_LEVEL)
VIEWS_DATABASE = $(VIEWS_RESULTS)/final.odb
VIEWS_COMMON = $(VIEWS_DATABASE) flow/views/open.tcl $(VIEWS_CONFIG)
VIEWS_FILES = $(VIEWS_LEVEL).gds $(VIEWS_LEVEL).lef $(VIEWS_LEVEL).v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LEVEL)_$(corner).lib $(VIEWS_LEVEL)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_LEVEL)_$(mode).sdc)

# Run a view's step only when the content of its inputs or its command changed:
# $(call views_stage,NAME,OUTPUT,INPUTS,COMMAND)
# The command's text counts without the thread count. A failed step leaves no output behind.
define views_stage
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	@set -o pipefail; \
	hash=$$({ sha256sum $(3) | cut -c1-64; echo '$(subst ','\'',$(subst NUM_CORES=$(VIEWS_THREADS),,$(4)))'; } | \
	  sha256sum | cut -c1-64); \
	if [ -s $(VIEWS_OUT)/$(2) ] && [ "$$hash" = "$$(cat $(VIEWS_WORK)/$(1).hash 2>/dev/null)" ]; then \
	  echo "views: $(VIEWS_LEVEL) $(1) inputs unchanged, keeping $(2)"; \
	else \
	  rm -f $(VIEWS_WORK)/$(1).hash $(VIEWS_OUT)/$(2); \
	  echo "views: $(VIEWS_LEVEL) running $(1)"; \
	  $(4) && echo $$hash > $(VIEWS_WORK)/$(1).hash; \
	fi
endef

# Run one view script in the level's flow environment, and show only its own lines and errors:
# $(call views_session,SCRIPT,SETTING,LOG)
views_session = $(2) VIEW_LEVEL=$(VIEWS_LEVEL) VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_DIR=$(VIEWS_OUT) \
  VIEW_SDC=$(CURDIR)/constraints/$(VIEWS_LEVEL).sdc VIEW_SUPPLY_LAYERS='$(VIEWS_SUPPLY_LAYERS)' \
  VIEW_MACRO_LIBS='$(VIEWS_MACRO_LIBS)' TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(VIEWS_CONFIG) WORK_HOME=$(VIEWS_WORK) BANK_VIEWS=$(VIEWS_DIR)/l1d_bank NUM_CORES=$(VIEWS_THREADS) \
  run RUN_SCRIPT=$(CURDIR)/flow/views/$(1).tcl RUN_LOG_NAME_STEM=$(3) 2>&1 | { grep -E '^views:|ERROR|Error' || true; } \
  || { echo "views: $(VIEWS_LEVEL) $(3) failed, see $(VIEWS_WORK)/logs/asap7/$(VIEWS_LEVEL)/base/$(3).log"; false; }

# Copy a final file: $(call views_copy,NAME,SOURCE,OUTPUT)
views_copy = $(call views_stage,$(1),$(3),$(VIEWS_RESULTS)/$(2),cp $(VIEWS_RESULTS)/$(2) $(VIEWS_OUT)/$(3))

# Write the abstract
views_abstract = $(call views_stage,abstract,$(VIEWS_LEVEL).lef,$(VIEWS_COMMON) flow/views/abstract.tcl,\
  $(call views_session,abstract,,abstract))

# Extract one corner, and write its timing view from those parasitics: $(call views_spef,CORNER)
views_spef = $(call views_stage,spef_$(1),$(VIEWS_LEVEL)_$(1).spef,$(VIEWS_COMMON) flow/views/spef.tcl,\
  $(call views_session,spef,VIEW_CORNER=$(1),spef_$(1)))
views_liberty = $(call views_stage,liberty_$(1),$(VIEWS_LEVEL)_$(1).lib,$(VIEWS_COMMON) flow/views/liberty.tcl \
  $(VIEWS_OUT)/$(VIEWS_LEVEL)_$(1).spef constraints/$(VIEWS_LEVEL).sdc $(subst CORNER,$(1),$(VIEWS_MACRO_LIBS)),\
  $(call views_session,liberty,VIEW_CORNER=$(1),liberty_$(1)))

# Write one mode's constraints: $(call views_sdc,MODE)
views_sdc = $(call views_stage,sdc_$(1),$(VIEWS_LEVEL)_$(1).sdc,$(VIEWS_COMMON) flow/views/sdc.tcl \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_LEVEL)_$(corner).spef \
  $(subst CORNER,$(corner),$(VIEWS_MACRO_LIBS))) constraints/$(VIEWS_LEVEL).sdc,\
  $(call views_session,sdc,VIEW_MODE=$(1),sdc_$(1)))

# Build one level's views from its final database, then list them
define views_level
	@for file in final.odb final.gds final.v; do \
	  test -s $(VIEWS_RESULTS)/$$file || { echo "views: $(VIEWS_LEVEL) has no $$file in $(VIEWS_RESULTS)," \
	    "so it has no final database to write views from (make $(VIEWS_ROUTE_TARGET))"; exit 1; }; \
	done
	@echo "views: $(VIEWS_LEVEL) from $(VIEWS_DATABASE) into $(VIEWS_OUT)"
	$(call views_copy,gds,final.gds,$(VIEWS_LEVEL).gds)
	$(call views_copy,netlist,final.v,$(VIEWS_LEVEL).v)
	$(views_abstract)
	$(call views_spef,slow)
	$(call views_spef,typical)
	$(call views_spef,fast)
	$(call views_liberty,slow)
	$(call views_liberty,typical)
	$(call views_liberty,fast)
	$(call views_sdc,func)
	$(call views_sdc,shift)
	@status=0; \
	for file in $(VIEWS_FILES); do \
	  if [ -s $(VIEWS_OUT)/$$file ]; then \
	    printf 'views: %-26s %12d bytes\n' $$file $$(stat -c %s $(VIEWS_OUT)/$$file); \
	  else \
	    echo "views: $$file is missing or empty"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: views views-l1d_bank views-ushuaia_l1d

views: views-l1d_bank views-ushuaia_l1d

views-l1d_bank:
	$(views_level)

views-ushuaia_l1d: views-l1d_bank
	$(views_level)
