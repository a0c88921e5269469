# Partition flow

FLOW_CONFIG := $(CURDIR)/flow/l1d_bank/config.mk
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/l1d_bank/base
FLOW_THREADS ?= 8

# The platform's list plus DFFHQx4, which has no scan twin, so that flops map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL := rtl/l1d_pkg.sv rtl/l1d_clock_gate.sv rtl/l1d_data_sram.sv rtl/l1d_tag_sram.sv \
  $(sort $(wildcard rtl/bank_*.sv)) rtl/l1d_bank.sv
FLOW_SETTINGS := flow/l1d_bank/config.mk constraints/l1d_bank.sdc
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# Run a stage only when the content of its inputs changed: $(call flow_stage,NAME,OUTPUT,INPUTS,COMMAND)
# The cell list set here counts as an input too.
define flow_stage
	@mkdir -p $(FLOW_RESULTS)
	@hash=$$({ sha256sum $(3) | cut -c1-64; echo '$(FLOW_DONT_USE)'; } | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_RESULTS)/$(2) ] && [ "$$hash" = "$$(cat $(FLOW_RESULTS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "flow: $(1) inputs unchanged, keeping $(2)"; \
	else \
	  rm -f $(FLOW_RESULTS)/$(1).hash; \
	  echo "flow: running $(1)"; \
	  $(4) && echo $$hash > $(FLOW_RESULTS)/$(1).hash; \
	fi
endef

# Run one of the partition's own stage scripts in the flow's environment
flow_script = $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/l1d_bank/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# Stages after placement read their own settings on top of the partition's
FLOW_ROUTE_CONFIG := $(CURDIR)/flow/l1d_bank/route.mk
FLOW_ROUTE_SETTINGS := $(FLOW_SETTINGS) flow/l1d_bank/route.mk flow/l1d_bank/procs.tcl
route_script = $(subst DESIGN_CONFIG=$(FLOW_CONFIG),DESIGN_CONFIG=$(FLOW_ROUTE_CONFIG),$(call flow_script,$(1)))

.PHONY: flow-synth flow-scan flow-floorplan flow-pins flow-pdn flow-global flow-place flow-check flow-clean \
  flow-cts flow-groute flow-droute flow-eco flow-final

flow-synth:
	$(call flow_stage,synth,1_synth.odb,$(FLOW_RTL) $(FLOW_SETTINGS),$(FLOW_MAKE) clean_synth >/dev/null && $(FLOW_MAKE) synth)

flow-scan: flow-synth
	$(call flow_stage,scan,scan.odb,$(FLOW_RESULTS)/1_synth.odb flow/l1d_bank/scan.tcl $(FLOW_SETTINGS) $(FLOW_COMMON),$(call flow_script,scan))

flow-floorplan: flow-scan
	$(call flow_stage,floorplan,floorplan.odb,$(FLOW_RESULTS)/scan.odb flow/l1d_bank/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_COMMON),$(call flow_script,floorplan))

flow-pins: flow-floorplan
	$(call flow_stage,pins,pins.odb,$(FLOW_RESULTS)/floorplan.odb flow/l1d_bank/pins.tcl $(FLOW_SETTINGS) $(FLOW_COMMON),$(call flow_script,pins))

flow-pdn: flow-pins
	$(call flow_stage,pdn,pdn.odb,$(FLOW_RESULTS)/pins.odb flow/l1d_bank/pdn.tcl $(FLOW_SETTINGS) $(FLOW_COMMON),$(call flow_script,pdn))

flow-global: flow-pdn
	$(call flow_stage,global,global.odb,$(FLOW_RESULTS)/pdn.odb flow/l1d_bank/global.tcl $(FLOW_SETTINGS) $(FLOW_COMMON),$(call flow_script,global))

flow-place: flow-global
	$(call flow_stage,place,place.odb,$(FLOW_RESULTS)/global.odb flow/l1d_bank/place.tcl $(FLOW_SETTINGS) $(FLOW_COMMON),$(call flow_script,place))

flow-cts: flow-place
	$(call flow_stage,cts,cts.odb,$(FLOW_RESULTS)/place.odb flow/l1d_bank/cts.tcl $(FLOW_ROUTE_SETTINGS) $(FLOW_COMMON),$(call route_script,cts))

flow-groute: flow-cts
	$(call flow_stage,groute,groute.odb,$(FLOW_RESULTS)/cts.odb flow/l1d_bank/groute.tcl flow/l1d_bank/pin_edges.tcl $(FLOW_ROUTE_SETTINGS) $(FLOW_COMMON),$(call route_script,groute))

flow-droute: flow-groute
	$(call flow_stage,droute,droute.odb,$(FLOW_RESULTS)/groute.odb flow/l1d_bank/droute.tcl flow/l1d_bank/pin_edges.tcl $(FLOW_ROUTE_SETTINGS) $(FLOW_COMMON),$(call route_script,droute))

# Repair the timing that extraction reads on the routed wires, then route the changed nets
flow-eco: flow-droute
	$(call flow_stage,eco,eco.odb,$(FLOW_RESULTS)/droute.odb flow/l1d_bank/eco.tcl flow/l1d_bank/pin_edges.tcl $(FLOW_ROUTE_SETTINGS) $(FLOW_COMMON),$(call route_script,eco))

# Fill, extraction, reports, the stream and the views for the top
FLOW_FINAL_FILES := final.odb final.def final.v final.spef
FLOW_VIEWS := $(FLOW_RESULTS)/views
FLOW_GDS_COMMAND = $(subst DESIGN_CONFIG=$(FLOW_CONFIG),DESIGN_CONFIG=$(FLOW_ROUTE_CONFIG),$(FLOW_MAKE)) do-klayout_tech do-klayout \
  >/dev/null && $(call route_script,gds)

# Write one corner's view in a session of its own: $(call final_view,CORNER,LEF)
final_view = VIEW_DATABASE=$(FLOW_RESULTS)/final.odb VIEW_SPEF=$(FLOW_RESULTS)/final.spef VIEW_CORNER=$(1) \
  VIEW_DIR=$(FLOW_VIEWS) VIEW_LEF=$(2) VIEW_CLOCK=propagated VIEW_SDC=$(CURDIR)/constraints/l1d_bank.sdc \
  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/l1d_bank/views.tcl RUN_LOG_NAME_STEM=views_$(1)
FLOW_VIEW_COMMAND = $(call final_view,slow,$(FLOW_VIEWS)/l1d_bank.lef) && $(call final_view,fast,) && \
  $(call final_view,typical,)

flow-final: flow-eco
	$(call flow_stage,final,final.spef,$(FLOW_RESULTS)/eco.odb flow/l1d_bank/final.tcl $(FLOW_ROUTE_SETTINGS) $(FLOW_COMMON),$(call route_script,final))
	$(call flow_stage,gds,final.gds,$(addprefix $(FLOW_RESULTS)/,$(FLOW_FINAL_FILES)) flow/l1d_bank/gds.tcl $(FLOW_ROUTE_SETTINGS),$(FLOW_GDS_COMMAND))
	$(call flow_stage,views,views/l1d_bank_typical.lib,$(FLOW_RESULTS)/final.odb $(FLOW_RESULTS)/final.spef flow/l1d_bank/views.tcl $(FLOW_SETTINGS),$(FLOW_VIEW_COMMAND))

flow-check: flow-place
	python3 scripts/check_floorplan.py --config flow/l1d_bank/config.mk --odb $(FLOW_RESULTS)/place.odb

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/l1d_bank $(FLOW_WORK)/logs/asap7/l1d_bank \
	  $(FLOW_WORK)/reports/asap7/l1d_bank $(FLOW_WORK)/objects/asap7/l1d_bank

# Write the README's picture of the placed partition
.PHONY: picture picture-route
picture:
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/shrink_picture.py \
	  -rd source=$(FLOW_WORK)/reports/asap7/l1d_bank/base/place.png -rd target=doc/images/l1d_bank_place.png

# Write the picture of the routed partition
picture-route:
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/shrink_picture.py \
	  -rd source=$(FLOW_WORK)/reports/asap7/l1d_bank/base/final.png -rd target=doc/images/l1d_bank_route.png
