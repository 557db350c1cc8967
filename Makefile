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
# Each make writes its digest to a file of its own, so that two makes started together cannot leave a
# half-written digest that dates a stage afresh.
digest = $(shell mkdir -p $(STAMPS) && new=$$(mktemp $(STAMPS)/$(1).new.XXXXXX) && \
  { cat $(2); $(call section,$(3)); } 2>&1 | sha256sum > $$new; \
  cmp -s $$new $(STAMPS)/$(1).sha || mv $$new $(STAMPS)/$(1).sha; rm -f $$new)

$(call digest,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,Synthesis)
$(call digest,floorplan,flow/outline.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/release_pins.tcl flow/tapcell.tcl flow/sram_gates.tcl,Floorplan)
$(call digest,pdn,flow/pdn.tcl,Power grid)
$(call digest,place,flow/sram_ties.tcl flow/bank_regions.tcl flow/gpl_post.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl flow/port_buffers.tcl \
  flow/scan_enable.tcl flow/vt_budget.tcl flow/unused_spare.tcl flow/parasitics.tcl,Placement)
$(call digest,cts,flow/cts_pre.tcl flow/cts_post.tcl flow/scan_enable.tcl flow/vt_budget.tcl flow/unused_spare.tcl,Clock tree)
$(call digest,route,flow/grt_pre.tcl flow/grt_post.tcl flow/drt_post.tcl flow/vt_budget.tcl flow/unused_spare.tcl,Routing)
$(call digest,final,flow/final_pre.tcl flow/port_setup.tcl flow/extract.tcl eco/axil_reset.tcl flow/unused_spare.tcl,Finishing)
$(call digest,report,flow/report.tcl flow/unused_spare.tcl flow/parasitics.tcl flow/extract.tcl $(FUNC_SDC),Finishing)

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

# Report a stage's database, and show its slack and clock lines
# Each corner is timed in a session of its own, as sign-off does, because the port budgets follow the
# register that the SDC finds nearest the mean clock arrival, and with two corners loaded it finds the
# one nearest at both. The fast session comes first and extracts the wires, so that the slow one, with
# the layout checks, ends the report. $(4) is a SPEF that both read in place of that extraction.
# $(1) log name, $(2) database name, $(3) report, $(4) SPEF or empty
define stage_report
	@rm -f $(RESULTS)/$(2)_report.spef
	@{ $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=$(1)_fast REPORT_STAGE=$(2) CORNERS=fast \
	     REPORT_PART=timing $(if $(4),REPORT_SPEF=$(4)) \
	  && $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=$(1) REPORT_STAGE=$(2) CORNERS=slow \
	     REPORT_SPEF=$(or $(4),$(RESULTS)/$(2)_report.spef); } > $(3).part 2>&1 \
	  || { mv $(3).part $(3); echo "== report of $(2) failed, see $(3)"; tail -5 $(3); exit 1; }
	@mv $(3).part $(3)
	@grep -E "^report: ([0-9]|slow |fast |clock |parasitics |extraction )" $(3)
endef

.PHONY: synth floorplan pdn place cts route final image check clean versions handoff handoff-closed handoff-check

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

# Synthesis of the layout's RTL
# Release 1.3's layout was synthesized from the RTL before the AXI4-Lite reset repair, which an ECO
# adds on the routed database (eco/axil_reset.tcl). This synthesis reads a copy of the RTL with the
# repair's patch taken out, so that the layout is rebuilt as it was released. The synthesis above, of
# the RTL itself, is the reference of equivalence and sign-off.
AXIL_RESET_PATCH := eco/axil_reset_rtl.patch
LAYOUT_SRC := $(BUILD)/layout_src
LAYOUT_SRC_REL := build/layout_src
LAYOUT_SRC_DESIGN := $(LAYOUT_SRC_REL)/design.json
LAYOUT_SYNTH_DIR := $(BUILD)/layout_synth
$(call digest,layout_synth,$(RTL) $(AXIL_RESET_PATCH) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,Synthesis)
layout-synth: $(STAMPS)/layout_synth.done
$(STAMPS)/layout_synth.done: $(STAMPS)/layout_synth.sha
	@rm -rf $(LAYOUT_SRC) && mkdir -p $(LAYOUT_SRC)
	@cp --parents $(RTL) $(LAYOUT_SRC)
	@patch -R -p1 -s -d $(LAYOUT_SRC) < $(AXIL_RESET_PATCH) || { echo "layout-synth: $(AXIL_RESET_PATCH) does not come out of the RTL"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(LAYOUT_SRC_REL) $(LAYOUT_SRC_DESIGN)
	$(call run_stage,layout_synth, \
	  mkdir -p $(LAYOUT_SYNTH_DIR) && \
	  DESIGN_NAME=dds SYNTH_DIR=$(LAYOUT_SYNTH_DIR) NUM_CORES=$(call flow_var,NUM_CORES) SDC_FILE=$(FUNC_SDC) \
	  SYNTH_SOURCES="$(addprefix $(LAYOUT_SRC)/,$(RTL))" SYNTH_SDC_DIRS=/opt/signoff \
	  SYNTH_LIB_FILES="$(call flow_var,SYNTH_LIB_FILES)" \
	  SYNTH_DONT_USE="$(call flow_var,SYNTH_DONT_USE)" \
	  $(SYNTH_CMD))
	@python3 scripts/vt_mix.py --stage synth $(LAYOUT_SYNTH_DIR)/dds.v | tee $(REPORTS)/layout_synth_vt.rpt
	@touch $@

# Floorplan: outline, scan flops, macros, pins and taps
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/layout_synth.done $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	@cp $(LAYOUT_SYNTH_DIR)/dds.v $(RESULTS)/1_2_yosys.v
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
	$(call stage_report,3_report,3_place,$(REPORTS)/place_timing.rpt)
	@touch $@

# Clock tree
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	$(call run_stage,cts,$(FLOW) do-cts)
	$(call stage_views,cts,4_cts)
	$(call stage_report,4_report,4_cts,$(REPORTS)/cts_timing.rpt)
	@touch $@

# Global and detailed routing
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.sha
	$(call run_stage,route,$(FLOW) do-route)
	$(call stage_views,route,5_route)
	$(call stage_report,5_report,5_route,$(REPORTS)/route_timing.rpt)
	@touch $@

# Final database, DEF for sign-off, and GDS
# The finishing step writes the database; the setup of the input-port paths is then closed by Vt on
# it (flow/port_setup.tcl), timed on an extraction of its DEF. The AXI4-Lite reset repair then rewires
# spares on the routed result (eco/axil_reset.tcl), whose DEF before the repair is kept as
# final_base.def, and the GDS is streamed from the repaired layout.
final: $(STAMPS)/final.done $(REPORTS)/final_timing.rpt $(STAMPS)/synth.done
PORT_SETUP_SPEF := $(BUILD)/port_setup/6_final.spef
AXIL_RESET_DIR := $(BUILD)/axil_reset
# The finished database before the port setup swaps, on which the Vt recovery ECO recovers
FINISHED_DB := $(RESULTS)/6_final_finished.odb
$(STAMPS)/final.done: $(STAMPS)/route.done $(STAMPS)/final.sha
	$(call run_stage,final,$(FLOW) do-finish)
	@cp $(RESULTS)/6_final.odb $(FINISHED_DB)
	@mkdir -p $(dir $(PORT_SETUP_SPEF))
	$(call extract,$(RESULTS)/6_final.def,$(PORT_SETUP_SPEF),port_setup_extract)
	$(call run_stage,port_setup,$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/port_setup.tcl RUN_LOG_NAME_STEM=6_port_setup \
	  CORNERS=slow PORT_SETUP_SPEF=$(PORT_SETUP_SPEF) PORT_SETUP_DB=$(RESULTS)/6_final.odb PORT_SETUP_FINISHED=1 \
	  PORT_SETUP_DEF=$(RESULTS)/6_final.def PORT_SETUP_NETLIST=$(RESULTS)/6_final.v)
	@grep "^port_setup: " $(LOGS)/port_setup.log | tee $(REPORTS)/port_setup.rpt
	@cp $(RESULTS)/6_final.def $(DEFS)/final_base.def
	@cp $(RESULTS)/6_final.v $(RESULTS)/6_final_base.v
	@mkdir -p $(AXIL_RESET_DIR)
	$(call run_stage,axil_reset,$(FLOW) run RUN_SCRIPT=$(CURDIR)/eco/axil_reset.tcl RUN_LOG_NAME_STEM=6_axil_reset \
	  AXIL_RESET_DB=$(RESULTS)/6_final.odb AXIL_RESET_DIR=$(AXIL_RESET_DIR) AXIL_RESET_DEF=$(RESULTS)/6_final.def \
	  AXIL_RESET_NETLIST=$(RESULTS)/6_final.v)
	@grep "^axil_reset: " $(LOGS)/axil_reset.log | tee $(REPORTS)/axil_reset.rpt
	$(call run_stage,gds,$(FLOW) do-gds)
	@cp $(RESULTS)/6_final.def $(DEFS)/final.def
	@python3 scripts/vt_mix.py --stage final $(DEFS)/final.def | tee $(REPORTS)/final_vt.rpt
	@touch $@

# Extraction of the final layout for its report and the ECO
# OpenROAD extracts it, from the final DEF, as sign-off does. The router's own extraction gave run 011
# 9% more net capacitance, which put its worst setup 6.2 ps under sign-off's and hold above it.
# The stamp, not the SPEF, is the prerequisite of later steps, so that a copy of the build without its
# large files still reads as current.
FINAL_SPEF := $(RESULTS)/6_final_rcx.spef
# $(1) DEF, $(2) SPEF, $(3) log name
define extract
	@echo "== $(3): started $$(date +%T)"
	@EXTRACT_LEFS="$(LEFS)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2).part \
	  PLATFORM_DIR=$(call flow_var,PLATFORM_DIR) RCX_RULES=$(call flow_var,RCX_RULES) \
	  openroad -no_init -no_splash -threads 4 -exit flow/extract.tcl > $(LOGS)/$(3).log 2>&1 \
	  || { echo "== $(3) failed, see $(LOGS)/$(3).log"; tail -5 $(LOGS)/$(3).log; exit 1; }
	@mv $(2).part $(2)
endef
$(call digest,extract,flow/extract.tcl,)
$(STAMPS)/extract.done: $(STAMPS)/final.done $(STAMPS)/extract.sha
	$(call extract,$(DEFS)/final.def,$(FINAL_SPEF),final_extract)
	@touch $@

# Report of the final database, which the flow gate and the final check read
$(REPORTS)/final_timing.rpt: $(STAMPS)/final.done $(STAMPS)/report.sha $(STAMPS)/extract.done
	$(call stage_report,6_stage_report,6_final,$@,$(FINAL_SPEF))

# Layout picture of the placed design
image: $(BUILD)/dds.png
$(BUILD)/dds.png: $(STAMPS)/place.done scripts/layout_image.tcl
	@rm -f $@
	LAYOUT_DEF=$(DEFS)/place.def LAYOUT_IMAGE=$@ LAYOUT_LEFS="$(LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/layout_image.tcl > $(LOGS)/image.log 2>&1
	@test -s $@ || { echo "image: $@ was not written, see $(LOGS)/image.log"; exit 1; }

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config $(CONFIG) --floorplan $(DEFS)/floorplan.def \
  --placed $(DEFS)/place.def --lef $(LEFS)
check: $(STAMPS)/place.done
	$(FLOORPLAN_CHECK)

# Checks of the built design
# These read what the flow has written and never start it, so that a failed stage is not run again by
# each check after it. Results that are missing or older than their sources fail the check.
.PHONY: ci model-test function early floorplan-check flow-gate final-check id-version-check drc-unreached drc-undrawn drc-changed vt-mix equivalence scan-sim axil-reset-gates xprop random-start gate-duty congestion-map spare-check
require_current = @$(MAKE) --no-print-directory -q $(1) || { echo "$@: the flow's results are missing or out of date"; exit 1; }
PLACED = $(STAMPS)/place.done
FINISHED = $(STAMPS)/final.done $(REPORTS)/final_timing.rpt $(STAMPS)/synth.done

# Reference model
model-test:
	python3 model/dds_model.py selftest

# Sign-off of the RTL and testbench
function:
	signoff run signoff/dds.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function -j 8

# Early sign-off of the constraints and taps on the placed design
early:
	$(call require_current,$(PLACED))
	signoff run signoff/dds.toml --early $(DEFS)/place.def --out $(BUILD)/signoff/ci-early -j 8

floorplan-check:
	$(call require_current,$(PLACED))
	$(FLOORPLAN_CHECK)

# Flow gate on the report of the final database
# The final report times the layout as sign-off does, and reads setup up to 1 ps and hold up to 2 ps
# above sign-off's slack. Each floor is the specification's reserve (5 ps setup, 4 ps hold) plus that.
FINAL_SETUP_FLOOR = 6
FINAL_HOLD_FLOOR = 6
flow-gate:
	$(call require_current,$(FINISHED))
	python3 scripts/flow_gate.py $(REPORTS)/final_timing.rpt --pending signoff/pending \
	  --setup-floor $(FINAL_SETUP_FLOOR) --hold-floor $(FINAL_HOLD_FLOOR)

# Clock trees and pin edges of the final layout
final-check:
	$(call require_current,$(FINISHED))
	python3 scripts/check_final.py --report $(REPORTS)/final_timing.rpt --final $(DEFS)/final.def \
	  --floorplan $(DEFS)/floorplan.def --lef $(LEFS)

# Spare cells of the final layout, and the utilization with and without them
spare-check:
	$(call require_current,$(STAMPS)/final.done)
	@mkdir -p $(REPORTS)
	python3 scripts/check_spares.py --config $(CONFIG) --final $(DEFS)/final.def --lef $(LEFS) | tee $(REPORTS)/spares.rpt

# ID version cells of the final netlist
# The Vt recovery ECO changes cell flavours alone, so its netlist has the same connections.
id-version-check:
	$(call require_current,$(FINISHED))
	python3 scripts/check_id_version.py --netlist $(RESULTS)/6_final.v

# DRC of the windows that no drawing of the sign-off check has passed
# signoff/drc_unreached.txt lists the windows that no drawing or screen of the check reached, and
# signoff/drc_undrawn.txt those that screens reached but no finished drawing of the released layout
# passed, besides the release run's own windows; scripts/drc_cover.py wrote both from the drawings
# and screens of runs 028 to 031. The rules that sign-off leaves unjudged are read from a passing
# drawing of the ECO's layout, by default that of the release run, which make signoff runs first. Each
# clip holds every shape that touches it whole, and the tap cells within 15 um; the SRAMs are
# abstracts in the GDS, so a marker within one of their pins on its own layer is the abstract's, as
# the macros' LEF files give the pins. The windows are split among DRC_CLIP_JOBS processes.
DRC_UNJUDGED_FROM ?= $(BUILD)/signoff/release-dds_vt
# The rules of stock markers that the passing drawings of runs 028 and 030 list, since one drawing
# lists only those that its own windows hold (the release run's lacks V4.M5.AUX.2 and GATE.S.1)
DRC_UNJUDGED_FILE = signoff/drc_unjudged.txt
DRC_CLIP_JOBS ?= 4
# $(1) list of windows, $(2) output folder
define clip_windows
	$(call require_current,$(STAMPS)/eco_gds.done)
	@windows=$$(grep -v '^#' $(1)); test -n "$$windows" || { echo "$(1) lists no window"; exit 1; }; \
	rm -rf $(2); mkdir -p $(2); set -- $$windows; count=$$#; \
	per=$$(( (count + $(DRC_CLIP_JOBS) - 1) / $(DRC_CLIP_JOBS) )); pids=""; part=0; \
	while [ $$# -gt 0 ]; do \
	  part=$$((part + 1)); take=$$(( $$# < per ? $$# : per )); chunk=""; \
	  for index in $$(seq 1 $$take); do chunk="$$chunk $$1"; shift; done; \
	  $(PYTHON_EXE) scripts/clip_drc.py --def $(ECO)/dds_vt.def --gds $(ECO_RESULTS)/6_final.gds \
	    --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --windows $$chunk --out $(2)/part$$part \
	    --macro-lef $(call flow_var,ADDITIONAL_LEFS) --unjudged-from $(DRC_UNJUDGED_FROM) \
	    --unjudged-file $(DRC_UNJUDGED_FILE) > $(2)/part$$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(2)/part*.log | grep "^clip_drc: "; \
	done_count=$$(cat $(2)/part*.log | grep -c "^clip_drc: window .*: PASS"); \
	echo "clip_drc: $$done_count of $$count windows of $(1) passed in $$part processes"; \
	test $$failed -eq 0 -a $$done_count -eq $$count
endef
drc-unreached:
	$(call clip_windows,signoff/drc_unreached.txt,$(BUILD)/drc_unreached)
drc-undrawn:
	$(call clip_windows,signoff/drc_undrawn.txt,$(BUILD)/drc_undrawn)
# signoff/drc_changed.txt lists the windows within 2 um of a difference between release 1.3's GDS and
# that of the AXI4-Lite reset repair (scripts/drc_cover.py --write-changed), where the drawings of
# release 1.3 no longer hold
drc-changed:
	$(call clip_windows,signoff/drc_changed.txt,$(BUILD)/drc_changed)

# Map of the global router's overflow over the die
congestion-map:
	$(call require_current,$(FINISHED))
	python3 scripts/congestion_map.py $(BUILD)/flow/reports/asap7/dds/base/congestion.rpt \
	  --def $(DEFS)/route.def --lef $(call flow_var,ADDITIONAL_LEFS)

# Vt mix of the synthesized netlist and of each stage's DEF
VT_STAGES = floorplan place cts route final
vt-mix:
	$(call require_current,$(FINISHED))
	@failed=0; \
	python3 scripts/vt_mix.py --stage synth $(SYNTH_DIR)/dds.v || failed=1; \
	for stage in $(VT_STAGES); do \
	  python3 scripts/vt_mix.py --stage $$stage $(DEFS)/$$stage.def || failed=1; \
	done; \
	exit $$failed

# Equivalence of the final netlist with the RTL
# The layout was synthesized from release 1.3's RTL, and the AXI4-Lite reset repair came onto its
# routed database, so synthesis's stages lead to the netlist before the repair and not to the RTL
# with it. Proofs of the repaired netlist against the RTL ran out of their budget with the stages of
# either synthesis (run 032). The proof goes in two steps: the netlist before the repair against
# release 1.3's RTL, with the stages of the layout's synthesis, and the repaired netlist against that
# netlist with the repair's two gates added by name (scripts/axil_reset_golden.py). That those gates
# are the RTL's change is read from the patch, and sign-off's equiv and rtl checks prove the whole.
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 600
AXIL_RESET_GOLDEN := $(BUILD)/equivalence/axil_reset_golden.v
$(call digest,equivalence,$(RESULTS)/6_final.v $(RESULTS)/6_final_base.v $(LAYOUT_SYNTH_DIR)/dds.v $(RTL) $(AXIL_RESET_PATCH) \
  scripts/axil_reset_golden.py $(EQUIV_HOOK),)
equivalence: $(STAMPS)/equivalence.done
$(STAMPS)/equivalence.done: $(STAMPS)/equivalence.sha
	$(call require_current,$(FINISHED))
	@echo "equivalence: $(RESULTS)/6_final_base.v against release 1.3's RTL"
	@$(call EQUIV_DESIGN_CMD,$(LAYOUT_SRC_DESIGN)) $(RESULTS)/6_final_base.v $(BUILD)/equivalence/base $(LAYOUT_SYNTH_DIR)/stages \
	  || { echo "equivalence: not proved equal to the RTL"; exit 1; }
	@python3 scripts/axil_reset_golden.py $(RESULTS)/6_final_base.v $(AXIL_RESET_GOLDEN)
	@echo "equivalence: $(RESULTS)/6_final.v against that netlist with the repair's gates"
	@$(call EQUIV_DESIGN_CMD,design.json,$(AXIL_RESET_GOLDEN)) $(RESULTS)/6_final.v $(BUILD)/equivalence/repair \
	  || { echo "equivalence: not proved equal to the RTL"; exit 1; }
	@touch $@

# Scan shift through every chain of the final netlist
# The kit's cell models are RVT alone, so the netlist's LVT and SLVT cells are simulated with them.
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS = rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv
scan-sim:
	$(call require_current,$(FINISHED))
	python3 scripts/scan_sim.py --netlist $(RESULTS)/6_final.v --bench tests/scan_shift_tb.sv \
	  --build $(BUILD)/scan_sim --models $(CELL_MODELS) $(MACRO_MODELS) --simulate $(SIM_HOOK)

# Extra bench of the AXI4-Lite reset on the final netlists of both layouts
AXIL_RESET_RUNS = +case=both +case=write +case=read
AXIL_RESET_NETLISTS ?= $(RESULTS)/6_final.v $(ECO)/dds_vt.v
axil-reset-gates:
	$(call require_current,$(STAMPS)/eco.done)
	python3 scripts/gate_bench.py --bench tests/axil_reset_tb.sv --top dds_axil_reset_tb --netlists $(AXIL_RESET_NETLISTS) \
	  --runs $(AXIL_RESET_RUNS) --models $(CELL_MODELS) $(MACRO_MODELS) --build $(BUILD)/axil_reset_gates --simulate $(SIM_HOOK)

# Control outputs after each reset, in four states from an unknown start
XPROP_ROOT ?= $(CURDIR)
xprop:
	python3 scripts/reset_xprop.py --rtl-root $(XPROP_ROOT) --models $(wildcard rtl/macros/*.sv) \
	  --bench tests/reset_xprop_tb.sv --build $(BUILD)/xprop --simulate $(SIM_HOOK)

# Bench runs from random two-state start states, with the RTL's assertions on
random-start:
	python3 scripts/random_start.py --rtl-root $(XPROP_ROOT) --models $(wildcard rtl/macros/*.sv) \
	  --build $(BUILD)/random_start --simulate $(SIM_HOOK)

# Duty of the memory clock gates on the workload run, and the memories' clock pin power
gate-duty:
	@mkdir -p $(REPORTS)
	python3 scripts/gate_duty.py --models $(wildcard rtl/macros/*.sv) --bind tests/gate_duty_bind.sv \
	  --liberty $(KIT_LIBS) --build $(BUILD)/gate_duty --simulate $(SIM_HOOK) | tee $(REPORTS)/gate_duty.rpt

# Continuous integration
# Every step runs even after a failure, so that the closing line counts them all.
CI_STEPS = model-test function final flow-gate equivalence early floorplan-check final-check spare-check id-version-check vt-mix \
  scan-sim xprop random-start gate-duty eco eco-check axil-reset-gates trial-mapping
ci:
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/ci_times.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci: $$step: started $$(date +%T)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  echo "== ci: $$step: $$result in $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/ci_times.txt; \
	done; \
	cat $(LOGS)/ci_times.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Vt recovery ECO on the final database
# The ECO changes only the flavours of cells in place, so every wire of the closed layout stays, and
# its GDS is streamed afresh from its DEF by the flow's own merge, as a variant of its own.
.PHONY: eco eco-gds eco-check
ECO := $(BUILD)/eco
ECO_RESULTS := $(BUILD)/flow/results/asap7/dds/eco
ECO_FLOW_LOGS := $(BUILD)/flow/logs/asap7/dds/eco
ECO_THREADS ?= 4

# Setup slack (ps) that a swap must leave: the setup reserve of 5 ps, and 5 ps that the ECO's own
# timing can read above sign-off's (4.5 ps on input paths)
ECO_SETUP_MARGIN = 10

# Swap at the slow corner, then time hold at the fast one on the result
# Each corner has a session of its own, as in the stage reports. The ECO recovers on the finished
# database as it stood before the port setup swaps and the AXI4-Lite reset repair, on that layout's
# extraction, so that its choices stay those of run 027. The port setup swaps follow on its result
# as on the finished one (flow/port_setup.tcl), and its flavours are then set on the repaired closed
# layout (eco/vt_flavours.tcl). No step changes a wire of the repaired layout, so the final
# extraction serves the result.
$(call digest,eco,eco/vt_recovery.tcl eco/vt_flavours.tcl flow/port_setup.tcl flow/unused_spare.tcl flow/report.tcl $(FUNC_SDC),)
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(FINISHED) $(STAMPS)/eco.sha
	@mkdir -p $(ECO)
	$(call run_stage,eco,$(FLOW) run RUN_SCRIPT=$(CURDIR)/eco/vt_recovery.tcl RUN_LOG_NAME_STEM=7_eco_vt \
	  CORNERS=slow NUM_CORES=$(ECO_THREADS) ECO_DB=$(FINISHED_DB) ECO_DIR=$(ECO) ECO_SPEF=$(PORT_SETUP_SPEF) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN))
	$(call run_stage,eco_port_setup,$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/port_setup.tcl RUN_LOG_NAME_STEM=7_eco_port_setup \
	  CORNERS=slow PORT_SETUP_SPEF=$(PORT_SETUP_SPEF) PORT_SETUP_DB=$(ECO)/dds_vt.odb PORT_SETUP_FINISHED=0 \
	  PORT_SETUP_DEF=$(ECO)/dds_vt.def PORT_SETUP_NETLIST=$(ECO)/dds_vt.v)
	@cp $(ECO)/dds_vt.def $(ECO)/dds_vt_base.def
	$(call run_stage,eco_flavours,$(FLOW) run RUN_SCRIPT=$(CURDIR)/eco/vt_flavours.tcl RUN_LOG_NAME_STEM=7_eco_flavours \
	  FLAVOURS_DB=$(RESULTS)/6_final.odb FLAVOURS_FROM=$(ECO)/dds_vt_base.def FLAVOURS_OUT_DB=$(ECO)/dds_vt.odb \
	  FLAVOURS_OUT_DEF=$(ECO)/dds_vt.def FLAVOURS_OUT_NETLIST=$(ECO)/dds_vt.v)
	$(call run_stage,eco_fast,$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=7_eco_fast \
	  CORNERS=fast REPORT_PART=timing REPORT_STAGE=6_final REPORT_DB=$(ECO)/dds_vt.odb REPORT_SPEF=$(FINAL_SPEF))
	@{ grep "^vt_recovery: " $(LOGS)/eco.log; grep "^port_setup: " $(LOGS)/eco_port_setup.log; \
	   grep "^vt_flavours: " $(LOGS)/eco_flavours.log; \
	   grep "^report: fast " $(LOGS)/eco_fast.log | sed 's/^report:/vt_recovery: after:/'; } \
	  | tee $(REPORTS)/eco_timing.rpt
	@awk '/^vt_recovery: after: fast min worst slack/ { found = 1; if ($$7 < $(FINAL_HOLD_FLOOR)) bad = 1 } \
	  END { if (!found || bad) { print "eco: fast hold is missing or under $(FINAL_HOLD_FLOOR) ps"; exit 1 } }' \
	  $(REPORTS)/eco_timing.rpt
	@python3 scripts/vt_mix.py --stage final $(DEFS)/final.def | tee $(REPORTS)/eco_vt.rpt
	@python3 scripts/vt_mix.py --stage eco $(ECO)/dds_vt.def | tee -a $(REPORTS)/eco_vt.rpt
	@touch $@

eco-gds: $(STAMPS)/eco_gds.done
$(STAMPS)/eco_gds.done: $(STAMPS)/eco.done
	@mkdir -p $(ECO_RESULTS) $(ECO_FLOW_LOGS)
	@cp $(ECO)/dds_vt.def $(ECO_RESULTS)/6_final.def
	$(call run_stage,eco_gds,$(FLOW) FLOW_VARIANT=eco do-gds)
	@ls -l $(ECO_RESULTS)/6_final.gds
	@touch $@

# Vt mix of the ECO against the specification's bounds
eco-check:
	$(call require_current,$(STAMPS)/eco.done)
	python3 scripts/check_vt_recovery.py $(ECO)/dds_vt.def

# Hand-off views: abstract, timing model for each corner, netlist, parasitics, constraints and GDS
# Each corner's model is written in a session of its own, because with several corners loaded the
# fast model takes the slow clock-to-output. Each mode's constraints are written in a session with all
# three corners, so that the port budgets refer to a register near the mean arrival at every corner.
# The views' constraints leave out set_driving_cell, because a timing model would otherwise count the
# clock port's driver into every arc.
# $(1) database, $(2) GDS, $(3) views folder, $(4) log name
SHIFT_SDC ?= $(CURDIR)/constraints/shift.sdc
HANDOFF_CORNERS = slow typical fast
define handoff_views
	@rm -rf $(3) && mkdir -p $(3) $(BUILD)/handoff_sdc $(LOGS)
	@grep -v "set_driving_cell" $(FUNC_SDC) > $(BUILD)/handoff_sdc/$(4)_func.sdc
	@grep -v "set_driving_cell" $(SHIFT_SDC) > $(BUILD)/handoff_sdc/$(4)_shift.sdc
	@fast="$(call flow_var,FAST_LIB_FILES)"; \
	for session in $(addprefix model:func:,$(HANDOFF_CORNERS)) sdc:func:all sdc:shift:all; do \
	  IFS=: read step mode corner <<< "$$session"; \
	  corners=$$corner; test $$corner = all && corners="$(HANDOFF_CORNERS)"; \
	  echo "== $(4): $$step $$mode $$corner started $$(date +%T)"; \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_$(4)_$${step}_$${mode}_$$corner \
	    CORNERS="$$corners" TYPICAL_LIB_FILES="$${fast//_FF_/_TT_}" HANDOFF_DB=$(1) HANDOFF_STEP=$$step \
	    HANDOFF_MODE=$$mode HANDOFF_DIR=$(3) HANDOFF_SDC=$(BUILD)/handoff_sdc/$(4)_$$mode.sdc \
	    > $(LOGS)/$(4)_$${step}_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/$(4)_$${step}_$${mode}_$$corner.log; exit 1; }; \
	  grep "^handoff: " $(LOGS)/$(4)_$${step}_$${mode}_$$corner.log; \
	done
	@cp $(2) $(3)/dds.gds
	@cd $(3) && for view in dds.lef dds.v dds_func.sdc dds_shift.sdc dds.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),dds_$(corner).lib dds_$(corner).spef); do \
	  test -s $$view || { echo "$(4): $$view was not written"; exit 1; }; \
	done
	@ls -l $(3)
endef

# Views of the released layout, the Vt recovery ECO
HANDOFF := $(BUILD)/handoff
$(call digest,handoff,flow/handoff.tcl $(FUNC_SDC) $(SHIFT_SDC),)
handoff: $(STAMPS)/handoff.done
$(STAMPS)/handoff.done: $(STAMPS)/eco_gds.done $(STAMPS)/handoff.sha
	$(call handoff_views,$(ECO)/dds_vt.odb,$(ECO_RESULTS)/6_final.gds,$(HANDOFF),handoff)
	@touch $@

# Views of the closed layout before the ECO
HANDOFF_CLOSED := $(BUILD)/handoff_closed
$(call digest,handoff_closed,flow/handoff.tcl $(FUNC_SDC) $(SHIFT_SDC),)
handoff-closed: $(STAMPS)/handoff_closed.done
$(STAMPS)/handoff_closed.done: $(STAMPS)/final.done $(STAMPS)/handoff_closed.sha
	$(call handoff_views,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.gds,$(HANDOFF_CLOSED),handoff_closed)
	@touch $@

# Read back each view of the released layout
# The LEF and models are read by OpenROAD, the netlist, constraints and parasitics by sta, and the
# GDS by KLayout, so that no view is judged by the tool that wrote it alone.
HANDOFF_CHECK_DIR ?= $(HANDOFF)
PYTHON_EXE ?= python3
handoff-check:
	$(call require_current,$(STAMPS)/handoff.done)
	$(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF_CHECK_DIR) --work $(BUILD)/handoff_check \
	  --tech-lef $(call flow_var,TECH_LEF) --cell-lefs $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS) \
	  --slow-libs $(call flow_var,SLOW_LIB_FILES) --fast-libs $(call flow_var,FAST_LIB_FILES)

# Whole sign-off
# Rebuilds every result from the committed files, the hand-off views included, judges the closed
# layout and its Vt recovery ECO with the sign-off command, and runs the project's own checks on the
# same build. The sign-off runs go one after the other, because each takes up to 36 GB. Only SIGNOFF
# PASS counts as a pass.
.PHONY: signoff signoff-build
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIGS = dds dds_vt
SIGNOFF_OWN_CHECKS = flow-gate equivalence floorplan-check final-check spare-check id-version-check vt-mix eco-check scan-sim axil-reset-gates xprop \
  random-start gate-duty handoff-check drc-unreached drc-undrawn drc-changed trial-mapping
SIGNOFF_SUMMARY = $(LOGS)/signoff_summary.txt
signoff-build:
	$(MAKE) --no-print-directory final eco eco-gds handoff symsat-count

signoff:
	@mkdir -p $(LOGS)
	@rm -f $(SIGNOFF_SUMMARY)
	@failed=0; \
	echo "== signoff: build started $$(date +%T)"; \
	if $(MAKE) --no-print-directory signoff-build; then \
	  echo "build PASS" >> $(SIGNOFF_SUMMARY); \
	else \
	  echo "build FAIL" >> $(SIGNOFF_SUMMARY); failed=1; \
	fi; \
	for config in $(SIGNOFF_CONFIGS); do \
	  test $$failed -eq 0 || { echo "$$config NOT RUN" >> $(SIGNOFF_SUMMARY); continue; }; \
	  echo "== signoff: $$config started $$(date +%T)"; \
	  out=$(BUILD)/signoff/release-$$config; \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $$out -j $(SIGNOFF_JOBS) 2>&1 | tee $(LOGS)/signoff_$$config.log; \
	  verdict=$$(grep "^SIGNOFF " $(LOGS)/signoff_$$config.log | tail -1); \
	  echo "$$config $${verdict:-SIGNOFF NO VERDICT}" >> $(SIGNOFF_SUMMARY); \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "== signoff: $$check started $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$check > $(LOGS)/signoff_$$check.log 2>&1; then \
	    echo "$$check PASS" >> $(SIGNOFF_SUMMARY); \
	  else \
	    echo "$$check FAIL" >> $(SIGNOFF_SUMMARY); failed=1; tail -5 $(LOGS)/signoff_$$check.log; \
	  fi; \
	done; \
	cat $(SIGNOFF_SUMMARY); \
	echo "signoff: $$(paste -sd ',' $(SIGNOFF_SUMMARY) | sed 's/,/, /g')"; \
	test $$failed -eq 0

# Correlation of the flow's timing with sign-off's
# The flow times each mode and corner of the final layout (CORRELATE_LAYOUT = eco: the ECO's) in a
# session of its own, and the script compares its slack with that of a sign-off run's timing folder on
# sign-off's 20 worst endpoints of each mode, setup at SS and hold at FF. The sessions read the kit's
# ICG views without the condition on their clock arc, as sign-off does, because with scan_en held high
# the condition stops the gated clocks in shift mode.
.PHONY: correlation
CORRELATE_LAYOUT ?= final
SIGNOFF_TIMING ?= $(BUILD)/signoff/t-1/timing
CORRELATION = $(BUILD)/correlation/$(CORRELATE_LAYOUT)
CORRELATE_DB = $(if $(filter eco,$(CORRELATE_LAYOUT)),REPORT_DB=$(ECO)/dds_vt.odb)
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_LIBS := $(BUILD)/liberty
ICG_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(TIMING_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
ICG_CONDITION = when : "(ENA) + (!ENA \* SE)";

$(TIMING_LIBS)/%.lib: $(KIT_LIBS)/%.lib
	@mkdir -p $(TIMING_LIBS)
	@grep -q '$(ICG_CONDITION)' $< || { echo "correlation: $< has no ICG clock condition"; exit 1; }
	@sed '/$(ICG_CONDITION)/d' $< > $@

correlation: $(FINISHED) $(ICG_LIBS) $(if $(filter eco,$(CORRELATE_LAYOUT)),$(STAMPS)/eco.done)
	@mkdir -p $(CORRELATION) $(LOGS)
	@slow="$$(echo $(call flow_var,SLOW_LIB_FILES) | sed 's|$(KIT_LIBS)/asap7sc7p5t_SEQ|$(TIMING_LIBS)/asap7sc7p5t_SEQ|g')"; \
	fast="$$(echo $(call flow_var,FAST_LIB_FILES) | sed 's|$(KIT_LIBS)/asap7sc7p5t_SEQ|$(TIMING_LIBS)/asap7sc7p5t_SEQ|g')"; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "== correlation: $(CORRELATE_LAYOUT) $$mode $$corner"; \
	    rm -f $(CORRELATION)/$${mode}_$$corner.rpt; \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=8_correlate_$${mode}_$$corner \
	      CORNERS=$$corner REPORT_PART=timing REPORT_STAGE=6_final $(CORRELATE_DB) REPORT_SPEF=$(FINAL_SPEF) \
	      REPORT_SDC=$(CURDIR)/constraints/$$mode.sdc REPORT_PATHS=$(CORRELATION)/$${mode}_$$corner.rpt \
	      SLOW_LIB_FILES="$$slow" FAST_LIB_FILES="$$fast" > $(LOGS)/correlate_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(LOGS)/correlate_$${mode}_$$corner.log; exit 1; }; \
	    grep "^report: " $(LOGS)/correlate_$${mode}_$$corner.log; \
	  done; \
	done
	python3 scripts/correlate.py --flow $(CORRELATION) --signoff $(SIGNOFF_TIMING) --label $(CORRELATE_LAYOUT) \
	  | tee $(REPORTS)/correlation_$(CORRELATE_LAYOUT).rpt

# Release 1.4: symmetric saturation, planned as a metal-only ECO on B's spare cells
# The frozen RTL and the testbench stay as they are. The patches are applied to copies, whose RTL is
# synthesized on its own to size the change and is not laid out.
.PHONY: symsat-sources symsat-synth symsat-count symsat-bench
SYMSAT := $(BUILD)/symsat
SYMSAT_SRC := $(SYMSAT)/src
SYMSAT_PATCHES = eco/symsat_rtl.patch eco/symsat_tb.patch
$(call digest,symsat_sources,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(SYMSAT_PATCHES),)
symsat-sources: $(STAMPS)/symsat_sources.done
$(STAMPS)/symsat_sources.done: $(STAMPS)/symsat_sources.sha
	@rm -rf $(SYMSAT_SRC) && mkdir -p $(SYMSAT_SRC)/rtl $(SYMSAT_SRC)/tb
	@cp $(wildcard rtl/*.sv) $(SYMSAT_SRC)/rtl
	@cp $(wildcard tb/*.sv) $(SYMSAT_SRC)/tb
	@for patch in $(SYMSAT_PATCHES); do \
	  echo "symsat-sources: applying $$patch"; \
	  patch -p1 -d $(SYMSAT_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# Netlist of the patched RTL, synthesized as the frozen RTL is
SYMSAT_SYNTH := $(SYMSAT)/synth
SYMSAT_RTL = $(patsubst rtl/%,$(SYMSAT_SRC)/rtl/%,$(RTL))
$(call digest,symsat_synth,eco/symsat_rtl.patch $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,Synthesis)
symsat-synth: $(STAMPS)/symsat_synth.done
$(STAMPS)/symsat_synth.done: $(STAMPS)/symsat_sources.done $(STAMPS)/symsat_synth.sha
	$(call run_stage,symsat_synth, \
	  mkdir -p $(SYMSAT_SYNTH) && \
	  DESIGN_NAME=dds SYNTH_DIR=$(SYMSAT_SYNTH) NUM_CORES=$(call flow_var,NUM_CORES) SDC_FILE=$(FUNC_SDC) \
	  SYNTH_SOURCES="$(SYMSAT_RTL)" SYNTH_SDC_DIRS=/opt/signoff \
	  SYNTH_LIB_FILES="$(call flow_var,SYNTH_LIB_FILES)" \
	  SYNTH_DONT_USE="$(call flow_var,SYNTH_DONT_USE)" \
	  $(SYNTH_CMD))
	@python3 scripts/cell_count.py $(SYMSAT_SYNTH)/dds.v | tee $(REPORTS)/symsat_synth_units.rpt
	@touch $@

# Cells of the change: the gates that only the changed registers read, in the patched netlist against
# the frozen one. The whole netlists differ by hundreds of cells that synthesis maps afresh elsewhere.
SYMSAT_COUNT = $(REPORTS)/symsat_change.rpt
symsat-count: $(SYMSAT_COUNT)
$(SYMSAT_COUNT): $(STAMPS)/synth.done $(STAMPS)/symsat_synth.done scripts/change_cells.py
	@mkdir -p $(REPORTS)
	@python3 scripts/change_cells.py --before $(SYNTH_DIR)/dds.v --after $(SYMSAT_SYNTH)/dds.v --lef $(LEFS) \
	  --fanout-of requant.out_pixel --read-registers 'slave.axil_rdata[' --cells $(SYMSAT)/change_cells.txt > $@.part
	@mv $@.part $@
	@cat $@

# Bench runs of the patched RTL and testbench, from zero as the bench's Verilator build starts
# Each run lists tests as the design description's bench runs do; a run passes on its bench's pass line.
SYMSAT_BENCH_RUNS = smoke symsat arith,relu axil params core_reset axi_reset,relu_reset
SYMSAT_BENCH = $(SYMSAT)/bench
SYMSAT_BENCH_FILES = $(patsubst tb/%,$(SYMSAT_SRC)/tb/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
symsat-bench: $(STAMPS)/symsat_sources.done
	@rm -rf $(SYMSAT_BENCH) && mkdir -p $(SYMSAT_BENCH)
	@for file in $(abspath $(wildcard rtl/macros/*.sv)) $(SYMSAT_RTL) $(SYMSAT_BENCH_FILES); do \
	  echo $$file; \
	done > $(SYMSAT_BENCH)/files.f
	@failed=0; \
	for run in $(SYMSAT_BENCH_RUNS); do \
	  log=$(SYMSAT_BENCH)/$${run//,/_}.log; \
	  $(SIM_HOOK) zero dds_tb $(SYMSAT_BENCH)/files.f $$log +test=$$run +seed=7 > /dev/null 2>&1; \
	  if grep -q "^BENCH PASS" $$log; then \
	    echo "symsat-bench: $$run: $$(grep '^BENCH PASS' $$log)"; \
	  else \
	    echo "symsat-bench: $$run: FAIL, see $$log"; grep -E "BENCH FAIL|Error|error" $$log | head -5; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Trial mapping of release 1.4's change onto B's spare cells
# Each corner is timed in a session of its own, as in the stage reports. Both sessions run, so that the
# report holds the slack at SS and FF, and the target fails if either fails. TRIAL_DEF and TRIAL_SPEF
# name another layout with spares and its extraction, such as a damaged copy; with TRIAL_SPEF = none
# every wire is estimated from the placement, for a layout that is not routed yet. TRIAL_FLAVOURS = rvt
# plans every cell in RVT.
.PHONY: trial-mapping
TRIAL := $(BUILD)/trial
TRIAL_DEF ?= $(ECO)/dds_vt.def
TRIAL_SPEF ?= $(FINAL_SPEF)
TRIAL_THREADS ?= 4
TRIAL_FLAVOURS ?= planned
TRIAL_REPORT = $(REPORTS)/trial_mapping.rpt
trial-mapping: $(SYMSAT_COUNT)
	$(if $(filter $(ECO)/dds_vt.def,$(TRIAL_DEF)),$(call require_current,$(STAMPS)/eco.done))
	@for file in $(TRIAL_DEF) $(filter-out none,$(TRIAL_SPEF)); do \
	  test -s $$file || { echo "trial-mapping: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL) $(LOGS) $(REPORTS)
	@failed=0; \
	for corner in slow fast; do \
	  echo "== trial mapping: $$corner started $$(date +%T)"; \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/trial_mapping.tcl RUN_LOG_NAME_STEM=8_trial_mapping_$$corner \
	    CORNERS=$$corner NUM_CORES=$(TRIAL_THREADS) TRIAL_DEF=$(abspath $(TRIAL_DEF)) TRIAL_SPEF=$(if $(filter none,$(TRIAL_SPEF)),none,$(abspath $(TRIAL_SPEF))) \
	    TRIAL_DIR=$(TRIAL) TRIAL_MAP=$(CURDIR)/eco/symsat_map.tcl TRIAL_SDC=$(FUNC_SDC) TRIAL_SCRIPTS=$(CURDIR)/scripts \
	    TRIAL_CHANGE_COUNT=$(SYMSAT_COUNT) TRIAL_FLAVOURS=$(TRIAL_FLAVOURS) TRIAL_REACH=20 TRIAL_SETUP_RESERVE=5 TRIAL_HOLD_RESERVE=4 \
	    > $(LOGS)/trial_mapping_$$corner.log 2>&1 || failed=1; \
	  grep "^trial_mapping: " $(LOGS)/trial_mapping_$$corner.log > $(TRIAL)/lines_$$corner.txt; \
	  grep -q "^trial_mapping: $$corner \(PASS\|FAIL\)" $(TRIAL)/lines_$$corner.txt \
	    || { echo "trial_mapping: FAIL: the $$corner session ended without a verdict, see $(LOGS)/trial_mapping_$$corner.log"; \
	         tail -5 $(LOGS)/trial_mapping_$$corner.log; failed=1; }; \
	done; \
	{ cat $(TRIAL)/lines_slow.txt; grep -E "^trial_mapping: (fast|FAIL)" $(TRIAL)/lines_fast.txt; \
	  echo; test -s $(TRIAL)/cells_slow.txt && cat $(TRIAL)/cells_slow.txt; } > $(TRIAL_REPORT); \
	grep -E "^trial_mapping: " $(TRIAL_REPORT); \
	echo "trial_mapping: table of the mapped cells in $(TRIAL_REPORT)"; \
	if [ $$failed -ne 0 ]; then echo "trial_mapping: FAIL"; exit 1; fi; \
	echo "trial_mapping: PASS"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/flow $(STAMPS) $(LOGS) $(REPORTS) $(DEFS) $(SYNTH_DIR) $(BUILD)/dds.png \
	  $(BUILD)/equivalence $(BUILD)/scan_sim $(BUILD)/xprop $(BUILD)/gate_duty $(ECO) \
	  $(HANDOFF) $(HANDOFF_CLOSED) $(BUILD)/handoff_sdc $(BUILD)/handoff_check
