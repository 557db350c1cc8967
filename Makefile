# Daydream-DDS build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
DEFS := $(BUILD)/def
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/flow/results/asap7/dds/base

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC ?= $(CURDIR)/constraints/func.sdc
CONFIG := $(CURDIR)/flow/config.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD)/flow \
  SYNTH_DIR=$(SYNTH_DIR) FUNC_SDC=$(FUNC_SDC) $(FLOW_TOOL_VARS)

# A setting of the flow, read in a recipe
flow_var = $$($(FLOW) print-$(1) | sed -n 's/^$(1): //p')
LEFS = $(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)

# Digests of stage inputs
# make compares dates, which a checkout or a copy sets afresh, so each stage depends on a digest of its
# inputs' content that is rewritten only when that content changes.
section = awk 'BEGIN { part = "" } /^\# (Synthesis|Floorplan|Power grid|Placement|Clock tree|Routing|Finishing)$$/ { part = substr($$0, 3) } part == "" || part == "$(1)"' $(CONFIG)
digest = $(shell mkdir -p $(STAMPS) && { cat $(2); $(call section,$(3)); } 2>&1 | sha256sum > $(STAMPS)/$(1).new; \
  cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; rm -f $(STAMPS)/$(1).new)

$(call digest,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,Synthesis)
$(call digest,floorplan,flow/outline.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl,Floorplan)
$(call digest,pdn,flow/pdn.tcl,Power grid)
$(call digest,place,flow/scan_stitch.tcl flow/place_repair.tcl flow/port_buffers.tcl flow/vt_budget.tcl flow/parasitics.tcl,Placement)
$(call digest,cts,flow/cts_pre.tcl flow/cts_post.tcl flow/vt_budget.tcl,Clock tree)
$(call digest,route,flow/grt_post.tcl flow/vt_budget.tcl,Routing)
$(call digest,final,flow/final_pre.tcl,Finishing)

# Run a stage with its log and time
# $(1) stage, $(2) commands
define run_stage
	@mkdir -p $(LOGS) $(REPORTS) $(DEFS)
	@echo "== $(1): started $$(date +%T)"
	@start=$$(date +%s); \
	( $(2) ) > $(LOGS)/$(1).log 2>&1 || { echo "== $(1): failed, see $(LOGS)/$(1).log"; tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; \
	echo "== $(1): done in $$(( $$(date +%s) - start )) s"
endef

# Write a stage's DEF and Vt mix
# $(1) stage name, $(2) database name
define stage_views
	@REPORT_DB=$(RESULTS)/$(2).odb REPORT_DEF=$(DEFS)/$(1).def $(PNR_CMD) flow/write_def.tcl > $(LOGS)/$(1)_def.log 2>&1
	@python3 scripts/vt_mix.py --stage $(1) $(DEFS)/$(1).def | tee $(REPORTS)/$(1)_vt.rpt
endef

.PHONY: synth floorplan pdn place cts route final image check clean versions

# Synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	@test -f $(FUNC_SDC) || { echo "synth: $(FUNC_SDC) is missing"; exit 1; }
	$(call run_stage,synth, \
	  mkdir -p $(SYNTH_DIR) && \
	  DESIGN_NAME=dds SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(call flow_var,NUM_CORES) SDC_FILE=$(FUNC_SDC) \
	  SYNTH_SOURCES="$(RTL)" SYNTH_SDC_DIRS=/opt/signoff \
	  SYNTH_LIB_FILES="$(call flow_var,SYNTH_LIB_FILES)" \
	  SYNTH_DONT_USE="$(call flow_var,SYNTH_DONT_USE)" \
	  $(SYNTH_CMD))
	@python3 scripts/vt_mix.py --stage synth $(SYNTH_DIR)/dds.v | tee $(REPORTS)/synth_vt.rpt
	@python3 scripts/cell_count.py $(SYNTH_DIR)/dds.v | tee $(REPORTS)/synth_units.rpt
	@touch $@

# Floorplan: outline, scan flops, macros, pins and taps
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	@cp $(SYNTH_DIR)/dds.v $(RESULTS)/1_2_yosys.v
	@cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call run_stage,floorplan,$(FLOW) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell)
	@touch $@

# Power grid
pdn: $(STAMPS)/pdn.done
$(STAMPS)/pdn.done: $(STAMPS)/floorplan.done $(STAMPS)/pdn.sha
	$(call run_stage,pdn,$(FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	$(call stage_views,floorplan,2_floorplan)
	@touch $@

# Placement, scan stitching and placed timing
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/pdn.done $(STAMPS)/place.sha
	$(call run_stage,place,$(FLOW) do-place)
	$(call stage_views,place,3_place)
	@$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_report REPORT_STAGE=3_place > $(REPORTS)/place_timing.rpt 2>&1
	@grep "^report:" $(REPORTS)/place_timing.rpt
	@touch $@

# Clock tree
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	$(call run_stage,cts,$(FLOW) do-cts)
	$(call stage_views,cts,4_cts)
	@$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=4_report REPORT_STAGE=4_cts > $(REPORTS)/cts_timing.rpt 2>&1
	@grep "^report:" $(REPORTS)/cts_timing.rpt
	@touch $@

# Global and detailed routing
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.sha
	$(call run_stage,route,$(FLOW) do-route)
	$(call stage_views,route,5_route)
	@$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=5_report REPORT_STAGE=5_route > $(REPORTS)/route_timing.rpt 2>&1
	@grep "^report:" $(REPORTS)/route_timing.rpt
	@touch $@

# Final database, DEF for sign-off, and GDS
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/route.done $(STAMPS)/final.sha
	$(call run_stage,final,$(FLOW) do-finish do-gds)
	@cp $(RESULTS)/6_final.def $(DEFS)/final.def
	@python3 scripts/vt_mix.py --stage final $(DEFS)/final.def | tee $(REPORTS)/final_vt.rpt
	@touch $@

# Layout picture of the placed design
image: $(BUILD)/dds.png
$(BUILD)/dds.png: $(STAMPS)/place.done scripts/layout_image.tcl
	LAYOUT_DEF=$(DEFS)/place.def LAYOUT_IMAGE=$@ LAYOUT_LEFS="$(LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl > $(LOGS)/image.log 2>&1

# Floorplan and scan targets on the placed design
check: $(STAMPS)/place.done
	python3 scripts/check_floorplan.py --config $(CONFIG) --floorplan $(DEFS)/floorplan.def --placed $(DEFS)/place.def \
	  --lef $(LEFS)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/flow $(STAMPS) $(LOGS) $(REPORTS) $(DEFS) $(SYNTH_DIR) $(BUILD)/dds.png
