# Top-level flow

TOP_CONFIG := $(CURDIR)/flow/ushuaia_l1d/config.mk
TOP_WORK ?= $(CURDIR)/build/topflow
TOP_RESULTS := $(TOP_WORK)/results/asap7/ushuaia_l1d/base
TOP_THREADS ?= 4
BANK_VIEWS := $(TOP_WORK)/views
BANK_GDS ?= $(FLOW_RESULTS)/final.gds

# Take the partition's views from its routed database once it has one, else from its placement
BANK_ROUTED := $(wildcard $(FLOW_RESULTS)/final.spef)
BANK_DATABASE ?= $(if $(BANK_ROUTED),$(FLOW_RESULTS)/final.odb,$(FLOW_RESULTS)/place.odb)
BANK_VIEW_CLOCK ?= $(if $(BANK_ROUTED),propagated,ideal)

# Keep the views of an unrouted partition once they exist, so that a new placement of the partition does not
# restart the top. Views from a routed partition replace them.
BANK_VIEWS_KEPT := $(if $(BANK_ROUTED),,$(wildcard $(BANK_VIEWS)/l1d_bank_typical.lib))

# Stream the top with the partition's layout once it exists, else with the partition as an empty cell
BANK_GDS_FOUND = $(wildcard $(BANK_GDS))

# The placement picture needs Qt's offscreen platform, since the flow runs without a display.
TOP_MAKE = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' BANK_VIEWS=$(BANK_VIEWS) \
  BANK_GDS=$(BANK_GDS)

TOP_RTL := rtl/l1d_pkg.sv rtl/l1d_clock_gate.sv rtl/l1d_sync.sv rtl/l1d_reset_sync.sv rtl/l1d_input.sv \
  rtl/l1d_agen.sv rtl/l1d_match.sv rtl/l1d_select.sv rtl/l1d_beat_fold.sv rtl/l1d_row_or.sv rtl/l1d_merge.sv \
  rtl/l1d_link.sv rtl/l1d_ring.sv rtl/ushuaia_l1d.sv
TOP_SETTINGS := flow/ushuaia_l1d/config.mk constraints/ushuaia_l1d.sdc
TOP_PLACE_SETTINGS := flow/ushuaia_l1d/place.mk
TOP_VIEWS := $(BANK_VIEWS)/l1d_bank.lef $(BANK_VIEWS)/l1d_bank_slow.lib $(BANK_VIEWS)/l1d_bank_fast.lib \
  $(BANK_VIEWS)/l1d_bank_typical.lib

# Run a stage only when the content of its inputs changed: $(call top_stage,FOLDER,NAME,OUTPUT,INPUTS,COMMAND)
# The command's own text counts as an input, without the thread count, so that an edit elsewhere in this file
# reruns nothing.
define top_stage
	@mkdir -p $(1)
	@hash=$$({ sha256sum $(4) | cut -c1-64; echo '$(subst ','\'',$(subst NUM_CORES=$(TOP_THREADS),,$(5)))'; } | \
	  sha256sum | cut -c1-64); \
	if [ -f $(1)/$(3) ] && [ "$$hash" = "$$(cat $(1)/$(2).hash 2>/dev/null)" ]; then \
	  echo "top: $(2) inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(1)/$(2).hash; \
	  echo "top: running $(2)"; \
	  $(5) && echo $$hash > $(1)/$(2).hash; \
	fi
endef

# Write one corner's partition view in a session of its own: $(call bank_view,CORNER,LEF)
bank_view = VIEW_DATABASE=$(BANK_DATABASE) VIEW_SPEF=$(BANK_ROUTED) VIEW_CORNER=$(1) VIEW_DIR=$(BANK_VIEWS) VIEW_LEF=$(2) \
  VIEW_CLOCK=$(BANK_VIEW_CLOCK) \
  VIEW_SDC=$(CURDIR)/constraints/l1d_bank.sdc \
  TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(BANK_VIEWS)/work NUM_CORES=$(TOP_THREADS) \
  run RUN_SCRIPT=$(CURDIR)/flow/l1d_bank/views.tcl RUN_LOG_NAME_STEM=views_$(1)

VIEW_INPUTS := $(BANK_DATABASE) $(BANK_ROUTED) flow/l1d_bank/views.tcl constraints/l1d_bank.sdc
VIEW_COMMAND = $(call bank_view,slow,$(BANK_VIEWS)/l1d_bank.lef) && $(call bank_view,fast,) && $(call bank_view,typical,)

# Run one of the top's own stage scripts in the flow's environment
top_script = $(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/ushuaia_l1d/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# Run one stage on the database that the stage before it left, without checking that stage, with TOP_ALONE=1
top_after = $(if $(TOP_ALONE),,$(1))

.PHONY: top top-views top-synth top-floorplan top-pins top-pdn top-scan top-place top-place-groute top-cts top-groute \
  top-droute top-gds top-final top-clean

top: top-place

top-views:
ifneq ($(BANK_VIEWS_KEPT),)
	@echo "top: the partition has no routed database, so the views in $(BANK_VIEWS) stay as they are"
else
	@test -f $(BANK_DATABASE) || { echo "top: no partition database at $(BANK_DATABASE)"; exit 1; }
	@echo "top: partition views from $(BANK_DATABASE), clock $(BANK_VIEW_CLOCK)"
	$(call top_stage,$(BANK_VIEWS),views,l1d_bank_typical.lib,$(VIEW_INPUTS),$(VIEW_COMMAND))
endif

top-synth: $(call top_after,top-views)
	$(call top_stage,$(TOP_RESULTS),synth,1_synth.odb,$(TOP_RTL) $(TOP_SETTINGS) $(TOP_VIEWS),$(TOP_MAKE) clean_synth >/dev/null && $(TOP_MAKE) synth)

top-floorplan: $(call top_after,top-synth)
	$(call top_stage,$(TOP_RESULTS),floorplan,floorplan.odb,$(TOP_RESULTS)/1_synth.odb flow/ushuaia_l1d/floorplan.tcl $(TOP_SETTINGS) $(FLOW_COMMON),$(call top_script,floorplan))

top-pins: $(call top_after,top-floorplan)
	$(call top_stage,$(TOP_RESULTS),pins,pins.odb,$(TOP_RESULTS)/floorplan.odb flow/ushuaia_l1d/pins.tcl $(TOP_SETTINGS) $(FLOW_COMMON),$(call top_script,pins))

top-pdn: $(call top_after,top-pins)
	$(call top_stage,$(TOP_RESULTS),pdn,pdn.odb,$(TOP_RESULTS)/pins.odb flow/ushuaia_l1d/pdn.tcl $(TOP_SETTINGS) $(FLOW_COMMON),$(call top_script,pdn))

top-scan: $(call top_after,top-pdn)
	$(call top_stage,$(TOP_RESULTS),scan,scan.odb,$(TOP_RESULTS)/pdn.odb flow/ushuaia_l1d/scan.tcl $(TOP_SETTINGS) $(FLOW_COMMON),$(call top_script,scan))

# Hold the die, the partitions and the pins to the floorplan's rules
.PHONY: top-check
top-check: $(call top_after,top-pins)
	python3 scripts/check_floorplan.py --config $(TOP_CONFIG) --odb $(TOP_RESULTS)/pins.odb

# Hold the placed top's register columns to their pins as well
.PHONY: top-check-place
top-check-place: $(call top_after,top-place)
	python3 scripts/check_floorplan.py --config $(TOP_CONFIG) --odb $(TOP_RESULTS)/place.odb --placed

top-place: $(call top_after,top-scan)
	$(call top_stage,$(TOP_RESULTS),place,place.odb,$(TOP_RESULTS)/scan.odb flow/ushuaia_l1d/place.tcl flow/ushuaia_l1d/report.tcl $(TOP_SETTINGS) $(TOP_PLACE_SETTINGS) $(FLOW_COMMON),$(call top_script,place))

# Stages after placement read their own settings on top of the top's, and the partition's views for the clock
# target and timing
TOP_ROUTE_CONFIG := $(CURDIR)/flow/ushuaia_l1d/route.mk
TOP_ROUTE_SETTINGS := $(TOP_SETTINGS) $(TOP_PLACE_SETTINGS) flow/ushuaia_l1d/route.mk $(FLOW_COMMON) $(TOP_VIEWS) flow/ushuaia_l1d/clock.tcl \
  flow/ushuaia_l1d/report.tcl
top_route_script = $(subst DESIGN_CONFIG=$(TOP_CONFIG),DESIGN_CONFIG=$(TOP_ROUTE_CONFIG),$(call top_script,$(1)))
TOP_FINAL_FILES := final.odb final.def final.v final.spef
TOP_GDS_COMMAND = $(subst DESIGN_CONFIG=$(TOP_CONFIG),DESIGN_CONFIG=$(TOP_ROUTE_CONFIG),$(TOP_MAKE)) do-klayout_tech do-klayout \
  >/dev/null && $(call top_route_script,gds)

# Route the placement globally with ideal clocks, the crossings on the upper layers, as the gate for the clock tree
top-place-groute: $(call top_after,top-place)
	$(call top_stage,$(TOP_RESULTS),place_groute,place_groute.odb,$(TOP_RESULTS)/place.odb flow/ushuaia_l1d/place_groute.tcl $(TOP_SETTINGS) $(TOP_PLACE_SETTINGS) flow/ushuaia_l1d/route.mk $(FLOW_COMMON) $(TOP_VIEWS) flow/ushuaia_l1d/report.tcl,$(call top_route_script,place_groute))

top-cts: $(call top_after,top-place-groute)
	$(call top_stage,$(TOP_RESULTS),cts,cts.odb,$(TOP_RESULTS)/place.odb flow/ushuaia_l1d/cts.tcl $(TOP_ROUTE_SETTINGS),$(call top_route_script,cts))

top-groute: $(call top_after,top-cts)
	$(call top_stage,$(TOP_RESULTS),groute,groute.odb,$(TOP_RESULTS)/cts.odb flow/ushuaia_l1d/groute.tcl $(TOP_ROUTE_SETTINGS),$(call top_route_script,groute))

top-droute: $(call top_after,top-groute)
	$(call top_stage,$(TOP_RESULTS),droute,droute.odb,$(TOP_RESULTS)/groute.odb flow/ushuaia_l1d/droute.tcl $(TOP_ROUTE_SETTINGS),$(call top_route_script,droute))

# Fill, extraction, reports and the stream with the partition's layout merged in
top-gds: $(call top_after,top-droute)
	@test -n "$(BANK_ROUTED)" || echo "top: the partition has no routed database, so its views come from its placement"
	@test -n "$(BANK_GDS_FOUND)" || echo "top: no partition layout at $(BANK_GDS), so l1d_bank stays an empty cell in final.gds"
	$(call top_stage,$(TOP_RESULTS),final,final.spef,$(TOP_RESULTS)/droute.odb flow/ushuaia_l1d/final.tcl $(TOP_ROUTE_SETTINGS),$(call top_route_script,final))
	$(call top_stage,$(TOP_RESULTS),gds,final.gds,$(addprefix $(TOP_RESULTS)/,$(TOP_FINAL_FILES)) $(BANK_GDS_FOUND) flow/ushuaia_l1d/gds.tcl $(TOP_SETTINGS),$(TOP_GDS_COMMAND))

# Route the partition first, then build the top in a new make, which then finds the routed partition's views
top-final:
	$(MAKE) --no-print-directory flow-final
	$(MAKE) --no-print-directory top-gds

# Write the layout pictures of the routed and of the placed top for the documents
.PHONY: top-picture top-picture-place
top-picture:
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/shrink_picture.py \
	  -rd source=$(TOP_WORK)/reports/asap7/ushuaia_l1d/base/final.png -rd target=doc/images/ushuaia_l1d_route.png

top-picture-place:
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/shrink_picture.py \
	  -rd source=$(TOP_WORK)/reports/asap7/ushuaia_l1d/base/place.png -rd target=doc/images/ushuaia_l1d_place.png

top-clean:
	rm -rf $(BANK_VIEWS) $(TOP_WORK)/results/asap7/ushuaia_l1d $(TOP_WORK)/logs/asap7/ushuaia_l1d \
	  $(TOP_WORK)/reports/asap7/ushuaia_l1d $(TOP_WORK)/objects/asap7/ushuaia_l1d
