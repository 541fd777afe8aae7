# Steppe-TFU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
include flow/config/asap7.mk
include flow/config/tfu_slice.mk
include flow/top.mk

# Tools
OPENROAD := openroad -no_init -no_splash -exit
OPENDB_PYTHON := openroad -python -no_splash -exit
TOOL_VERSIONS := $(shell yosys -V) $(shell openroad -version)
STAMP := flow/scripts/stamp.sh
RUN := flow/scripts/run_stage.sh
export FLOW_SCRIPTS := flow/scripts
export QT_QPA_PLATFORM := offscreen

.PHONY: FORCE slice-synth slice-scan slice-floorplan slice-pdn slice-place-global slice-scan-stitch slice-place \
  slice-cts slice-route-global slice-route slice-final slice-views ci-flow slice-early test-vt-share clean-slice

# Filter slice
SLICE := build/slice
SLICE_RTL_FILES = $(sort $(wildcard $(SLICE_RTL)))
SLICE_STAGE_ENV = STAGE_SDC=$(SLICE_SDC) STAGE_REPORTS=$(SLICE)/reports
OPENDB_INPUTS := flow/scripts/session.py
TCL_INPUTS := flow/scripts/load.tcl

slice-synth: $(SLICE)/1_synth.v
slice-scan: $(SLICE)/2_scan.odb
slice-floorplan: $(SLICE)/3_floorplan.odb
slice-pdn: $(SLICE)/4_pdn.odb
slice-place-global: $(SLICE)/5_1_global.odb
slice-scan-stitch: $(SLICE)/5_2_scan.odb
slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb $(SLICE)/reports/cts_timing.txt

$(SLICE)/reports:
	mkdir -p $@

# Synthesis
# Each stage's stamp holds the hash of its input files, settings and tool versions, and is rewritten only
# when that hash changes, so a stage is redone on a change of content and never on a date alone.
$(SLICE)/1_synth.stamp: FORCE | $(SLICE)/reports
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DESIGN) $(SYNTH_DELAY_PS) $(SYNTH_FLOP_LIB) $(DONT_USE) $(SYNTH_LIBS) \
	  $(MACRO_LIBS)" $(SLICE_RTL_FILES) flow/scripts/synth.tcl

$(SLICE)/1_synth.v: $(SLICE)/1_synth.stamp
	@$(RUN) synth $(SLICE)/logs/1_synth.log env RTL_FILES="$(SLICE_RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  RESULTS=$(SLICE) REPORTS=$(SLICE)/reports yosys -c flow/scripts/synth.tcl
	@scripts/vt_share.py $@ | tee $(SLICE)/reports/synth_vt.txt

# Scan flop swap
$(SLICE)/2_scan.stamp: $(SLICE)/1_synth.v FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(SCAN_ENABLE_PORT) $(SCAN_KEEP_SYNCHRONIZERS) $(CELL_LEFS) $(MACRO_LEFS)" $< \
	  flow/scripts/scan_swap.py $(OPENDB_INPUTS)

$(SLICE)/2_scan.odb: $(SLICE)/2_scan.stamp
	@$(RUN) scan $(SLICE)/logs/2_scan.log $(OPENDB_PYTHON) flow/scripts/scan_swap.py $(SLICE)/1_synth.v $@

# Floorplan: outline, memories and pins, then rows and taps
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CELL_GROWTH) $(CORE_MARGIN) $(BANK_MASTER) $(WEIGHT_MASTER) $(MACRO_HALO) \
  $(HOLD_BAND) $(HOLD_BAND_DENSITY) $(PIN_LAYERS) $(PIN_STEP) $(PIN_ORDER) $(PIN_CENTRE) $(TAP_DISTANCE) $(PORT_BUFFER)

$(SLICE)/3_floorplan.stamp: $(SLICE)/2_scan.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(FLOORPLAN_SETTINGS)" $< flow/scripts/floorplan.py flow/scripts/pins.py \
	  flow/scripts/floorplan.tcl $(OPENDB_INPUTS) $(TCL_INPUTS)

$(SLICE)/3_floorplan.odb: $(SLICE)/3_floorplan.stamp
	@$(RUN) floorplan $(SLICE)/logs/3_1_floorplan.log \
	  $(OPENDB_PYTHON) flow/scripts/floorplan.py $(SLICE)/2_scan.odb $(SLICE)/3_1_floorplan.odb
	@$(RUN) taps $(SLICE)/logs/3_2_taps.log env STAGE_INPUT=$(SLICE)/3_1_floorplan.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) flow/scripts/floorplan.tcl

# Power grid
$(SLICE)/4_pdn.stamp: $(SLICE)/3_floorplan.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(PDN_M5_PITCH) $(PDN_M6_PITCH) $(PDN_LANE_DENSITY) $(HOLD_BAND)" $< \
	  flow/scripts/pdn.tcl $(TCL_INPUTS)

$(SLICE)/4_pdn.odb: $(SLICE)/4_pdn.stamp
	@$(RUN) pdn $(SLICE)/logs/4_pdn.log env STAGE_INPUT=$(SLICE)/3_floorplan.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) flow/scripts/pdn.tcl

# Global placement
$(SLICE)/5_1_global.stamp: $(SLICE)/4_pdn.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(PLACE_DENSITY) $(PLACE_PAD) $(DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PORT_BUFFER)" $< \
	  $(SLICE_SDC) flow/scripts/global_place.tcl flow/scripts/constraints.tcl $(TCL_INPUTS)

$(SLICE)/5_1_global.odb: $(SLICE)/5_1_global.stamp
	@$(RUN) global_place $(SLICE)/logs/5_1_global.log env STAGE_INPUT=$(SLICE)/4_pdn.odb STAGE_OUTPUT=$@ \
	  $(SLICE_STAGE_ENV) $(OPENROAD) flow/scripts/global_place.tcl

# Scan chains, stitched by location, with the list of their flops
$(SLICE)/5_2_scan.stamp: $(SLICE)/5_1_global.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(SCAN_FIRST_CHAIN) $(SCAN_CHAINS) $(SCAN_CHAIN_MAX) $(SCAN_BAND) $(SCAN_PORT_EDGE) \
	  $(SCAN_BUFFER) $(SCAN_BUFFER_PLACEMENT) $(CLOCK_PORT)" $< flow/scripts/scan_stitch.py $(OPENDB_INPUTS)

$(SLICE)/5_2_scan.odb: $(SLICE)/5_2_scan.stamp
	@$(RUN) scan_stitch $(SLICE)/logs/5_2_scan.log $(OPENDB_PYTHON) flow/scripts/scan_stitch.py \
	  $(SLICE)/5_1_global.odb $@ $(SLICE)/reports/scan_chains.csv

# Repair and detailed placement, with the SS timing report and a picture
$(SLICE)/5_place.stamp: $(SLICE)/5_2_scan.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(SETUP_GOAL_PS)" $< $(SLICE_SDC) flow/scripts/detail_place.tcl \
	  flow/scripts/report_paths.tcl flow/scripts/constraints.tcl $(TCL_INPUTS)

$(SLICE)/5_place.odb: $(SLICE)/5_place.stamp
	@$(RUN) detail_place $(SLICE)/logs/5_3_place.log env STAGE_INPUT=$(SLICE)/5_2_scan.odb STAGE_OUTPUT=$@ \
	  $(SLICE_STAGE_ENV) $(OPENROAD) flow/scripts/detail_place.tcl
	@scripts/vt_share.py $@ | tee $(SLICE)/reports/place_vt.txt

# Clock tree, with the memories on the register tree
CTS_SETTINGS = $(CLOCK_PORT) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_LEAF_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
  $(CLOCK_WIRE_LAYER) $(MEMORY_CLOCK_PIN) $(CLOCK_GATES)

$(SLICE)/6_1_tree.stamp: $(SLICE)/5_place.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(CTS_SETTINGS)" $< $(SLICE_SDC) flow/scripts/clock_tree.tcl \
	  flow/scripts/constraints.tcl $(TCL_INPUTS)

$(SLICE)/6_1_tree.odb: $(SLICE)/6_1_tree.stamp
	@$(RUN) clock_tree $(SLICE)/logs/6_1_tree.log env STAGE_INPUT=$(SLICE)/5_place.odb STAGE_OUTPUT=$@ \
	  $(SLICE_STAGE_ENV) $(OPENROAD) flow/scripts/clock_tree.tcl

# Timing repair against the built tree
$(SLICE)/6_cts.stamp: $(SLICE)/6_1_tree.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(CLOCK_WIRE_LAYER) $(REPAIR_CORNERS) $(SETUP_MARGIN_PS) \
	  $(HOLD_MARGIN_PS) $(REPAIR_MAX_FANOUT) $(FF_LIBS)" $< $(SLICE_SDC) flow/scripts/repair_timing.tcl \
	  flow/scripts/constraints.tcl $(TCL_INPUTS)

$(SLICE)/6_cts.odb: $(SLICE)/6_cts.stamp
	@$(RUN) repair_timing $(SLICE)/logs/6_2_repair.log env STAGE_INPUT=$(SLICE)/6_1_tree.odb STAGE_OUTPUT=$@ \
	  STAGE_CORNERS="$(REPAIR_CORNERS)" $(SLICE_STAGE_ENV) $(OPENROAD) flow/scripts/repair_timing.tcl
	@scripts/vt_share.py $@ | tee $(SLICE)/reports/cts_vt.txt

# Timing reports at SS and at FF, each corner alone, after the tree and on the final database
# They write reports only, so they are kept out of the stages' stamps.
REPORT_INPUTS := flow/scripts/report_timing.tcl flow/scripts/report_paths.tcl flow/scripts/constraints.tcl \
  $(SLICE_SDC) $(TCL_INPUTS)

$(SLICE)/reports/cts_timing.txt: $(SLICE)/6_cts.odb $(REPORT_INPUTS) | $(SLICE)/reports
	@for corner in slow fast; do \
	  $(RUN) report_cts_$$corner $(SLICE)/logs/6_3_report_$$corner.log env STAGE_INPUT=$< STAGE_CORNERS=$$corner \
	    REPORT_NAME=cts REPORT_PARASITICS=estimated $(SLICE_STAGE_ENV) $(OPENROAD) flow/scripts/report_timing.tcl \
	    || exit 1; \
	done
	@grep -H . $(SLICE)/reports/cts_slow_summary.txt $(SLICE)/reports/cts_fast_summary.txt > $@

# Global routing, with repair on its estimate
ROUTE_SETTINGS = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENT)

$(SLICE)/7_1_grt.stamp: $(SLICE)/6_cts.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(ROUTE_SETTINGS) $(REPAIR_CORNERS) $(SETUP_MARGIN_PS) \
	  $(HOLD_MARGIN_PS) $(REPAIR_MAX_FANOUT) $(SLEW_MARGIN_PCT) $(FF_LIBS)" $< $(SLICE_SDC) flow/scripts/global_route.tcl flow/scripts/constraints.tcl \
	  $(TCL_INPUTS)

$(SLICE)/7_1_grt.odb: $(SLICE)/7_1_grt.stamp
	@$(RUN) global_route $(SLICE)/logs/7_1_grt.log env STAGE_INPUT=$(SLICE)/6_cts.odb STAGE_OUTPUT=$@ \
	  STAGE_CORNERS="$(REPAIR_CORNERS)" $(SLICE_STAGE_ENV) $(OPENROAD) flow/scripts/global_route.tcl

# Detailed routing
$(SLICE)/7_2_route.stamp: $(SLICE)/7_1_grt.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(ROUTE_SETTINGS) $(ROUTE_ITERATIONS)" $< flow/scripts/detail_route.tcl \
	  $(TCL_INPUTS)

$(SLICE)/7_2_route.odb: $(SLICE)/7_2_route.stamp
	@$(RUN) detail_route $(SLICE)/logs/7_2_route.log env STAGE_INPUT=$(SLICE)/7_1_grt.odb STAGE_OUTPUT=$@ \
	  $(SLICE_STAGE_ENV) $(OPENROAD) flow/scripts/detail_route.tcl

# Hold repair on the extracted routed wires, with the changed nets routed again
$(SLICE)/7_3_hold.stamp: $(SLICE)/7_2_route.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(REPAIR_CORNERS) $(HOLD_MARGIN_PS) $(ROUTE_SETTINGS) \
	  $(ROUTE_ITERATIONS) $(RCX_RULES) $(FF_LIBS)" $< $(SLICE_SDC) flow/scripts/route_hold.tcl \
	  flow/scripts/extract.tcl flow/scripts/constraints.tcl $(TCL_INPUTS)

$(SLICE)/7_3_hold.odb: $(SLICE)/7_3_hold.stamp
	@$(RUN) extract $(SLICE)/logs/7_3_1_extract.log env STAGE_INPUT=$(SLICE)/7_2_route.odb \
	  STAGE_OUTPUT=$(SLICE)/7_2_route.spef $(OPENROAD) flow/scripts/extract.tcl
	@$(RUN) route_hold $(SLICE)/logs/7_3_2_hold.log env STAGE_INPUT=$(SLICE)/7_2_route.odb STAGE_OUTPUT=$@ \
	  STAGE_SPEF=$(SLICE)/7_2_route.spef STAGE_CORNERS="$(REPAIR_CORNERS)" $(SLICE_STAGE_ENV) $(OPENROAD) \
	  flow/scripts/route_hold.tcl

# Fill and the final database
$(SLICE)/final.stamp: $(SLICE)/7_3_hold.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(FILL_CELLS)" $< flow/scripts/final.tcl $(TCL_INPUTS)

$(SLICE)/final.odb: $(SLICE)/final.stamp
	@$(RUN) final $(SLICE)/logs/8_1_final.log env STAGE_INPUT=$(SLICE)/7_3_hold.odb STAGE_OUTPUT=$@ \
	  $(SLICE_STAGE_ENV) $(OPENROAD) flow/scripts/final.tcl
	@scripts/vt_share.py $@ | tee $(SLICE)/reports/final_vt.txt

$(SLICE)/reports/final_timing.txt: $(SLICE)/final.odb $(REPORT_INPUTS) | $(SLICE)/reports
	@for corner in slow fast; do \
	  $(RUN) report_final_$$corner $(SLICE)/logs/8_2_report_$$corner.log env STAGE_INPUT=$< STAGE_CORNERS=$$corner \
	    REPORT_NAME=final REPORT_PARASITICS=extracted $(SLICE_STAGE_ENV) $(OPENROAD) \
	    flow/scripts/report_timing.tcl || exit 1; \
	done
	@grep -H . $(SLICE)/reports/final_slow_summary.txt $(SLICE)/reports/final_fast_summary.txt > $@

# GDS, streamed by KLayout with the kit's layouts, and pictures of the routed slice
$(SLICE)/final.gds: $(SLICE)/final.odb flow/scripts/stream.py flow/scripts/picture.py
	@$(RUN) stream $(SLICE)/logs/8_3_stream.log klayout -zz -rd def_file=$(SLICE)/final.def -rd gds_file=$@ \
	  -rd top=$(DESIGN) -r flow/scripts/stream.py
	@$(RUN) picture $(SLICE)/logs/8_4_picture.log klayout -zz -rd gds_file=$@ -rd folder=$(SLICE)/reports \
	  -rd width=$(PICTURE_WIDTH) -rd "detail=$(PICTURE_DETAIL)" -r flow/scripts/picture.py

slice-route-global: $(SLICE)/7_1_grt.odb
slice-route: $(SLICE)/7_2_route.odb
slice-final: $(SLICE)/final.gds $(SLICE)/reports/final_timing.txt

# Views for the top: abstract and one timing view a corner, each corner in a session of its own
# Only slice-views writes them. They are no targets of their own, so that a level that reads them never starts
# the slice flow.
SLICE_VIEWS := $(SLICE)/views
VIEW_ENV = STAGE_INPUT=$(SLICE)/$(VIEW_SOURCE).odb STAGE_SDC=$(SLICE_SDC) STAGE_REPORTS=$(SLICE)/reports SLICE_VIEWS=1 \
  VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS)

slice-views: $(SLICE_VIEWS)/views.done

$(SLICE_VIEWS):
	mkdir -p $@

$(SLICE_VIEWS)/views.stamp: $(SLICE)/$(VIEW_SOURCE).odb FORCE | $(SLICE_VIEWS)
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(VIEW_SOURCE) $(VIEW_CORNERS) $(VIEW_INPUT_SLEW_PS) $(TT_LIBS) $(FF_LIBS) $(RCX_RULES) \
	  $(ABSTRACT_SIGNAL_LAYERS) $(ABSTRACT_SUPPLY_LAYERS)" $< \
	  $(SLICE_SDC) flow/scripts/views.tcl flow/scripts/abstract.py flow/scripts/constraints.tcl $(TCL_INPUTS) \
	  $(OPENDB_INPUTS)

$(SLICE_VIEWS)/views.done: $(SLICE_VIEWS)/views.stamp $(if $(filter final,$(VIEW_SOURCE)),$(SLICE)/final.gds)
	@$(RUN) abstract $(SLICE)/logs/views_abstract.log env ABSTRACT_SIGNAL_LAYERS="$(ABSTRACT_SIGNAL_LAYERS)" \
	  ABSTRACT_SUPPLY_LAYERS="$(ABSTRACT_SUPPLY_LAYERS)" \
	  $(OPENDB_PYTHON) flow/scripts/abstract.py $(SLICE)/$(VIEW_SOURCE).odb $(SLICE_VIEWS)/$(DESIGN).lef
	@for corner in $(VIEW_CORNERS); do \
	  $(RUN) view_$$corner $(SLICE)/logs/views_$$corner.log env $(VIEW_ENV) STAGE_CORNERS=$$corner \
	    STAGE_OUTPUT=$(SLICE_VIEWS)/$(DESIGN)_$$corner.lib $(OPENROAD) flow/scripts/views.tcl || exit 1; \
	done
	$(if $(filter final,$(VIEW_SOURCE)),cp $(SLICE)/final.gds $(SLICE_VIEWS)/$(DESIGN).gds)
	@echo "$(VIEW_SOURCE)" > $(SLICE_VIEWS)/source.txt
	@touch $@

# CI: the slice through global placement, then sign-off's early checks on that database
ci-flow:
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory slice-place-global || status=$$?; \
	echo "ci-flow: slice through global placement in $$((SECONDS - start)) s, exit status $$status"; \
	exit $$status

slice-early: $(SLICE)/5_1_global.odb memory-power
	signoff run signoff/tfu_slice.toml --early $<

# Own checks
test-vt-share:
	@echo "test-vt-share: a netlist above the SLVT limit must fail"
	@if scripts/vt_share.py tests/cases/vt_share_over.v; then \
	  echo "test-vt-share: FAIL, the script passed a netlist above the limit"; exit 1; fi
	@scripts/vt_share.py tests/cases/vt_share_under.v
	@echo "test-vt-share: 2 passed, 0 failed"

clean-slice:
	rm -rf $(SLICE)

# Floorplan and scan targets, on each level's latest placed database and the flow's settings
# FLOORPLAN_CHECK_ARGS names other databases, for example --slice build/slice/5_1_global.odb alone.
FLOORPLAN_CHECK_SLICE = $(or $(lastword $(sort $(wildcard $(SLICE)/5_*.odb $(SLICE)/[6-9]_*.odb))),$(SLICE)/5_place.odb)
FLOORPLAN_CHECK_TOP = $(or $(lastword $(sort $(wildcard build/top/[0-9]_*.odb))),build/top/1_floorplan.odb)
FLOORPLAN_CHECK_ARGS = --slice $(FLOORPLAN_CHECK_SLICE) --top $(FLOORPLAN_CHECK_TOP)
.PHONY: check-floorplan

check-floorplan:
	@$(OPENDB_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS)

# Four-state reset check of the top RTL in Icarus
# RESET_X_ARGS passes options, for example --patch FILE to check a patched copy of the RTL.
.PHONY: check-reset-x check-scan-shift

check-reset-x:
	@scripts/check_reset_x.py $(RESET_X_ARGS)

# Lone-slot throughput: the bench's lone_slot run against 4 k ceil(k/4) at every k, on slices 1 and 4
.PHONY: check-lone-slot

check-lone-slot:
	@scripts/lone_slot.py

# Scan shift simulation through every chain of a level's latest stitched database
# LEVEL is slice or top. The top's slices are simulated from the slice's latest stitched database. Latest means
# last written, because a rerun of an early stage leaves the later databases behind it.
SCAN_SHIFT_STAGES_slice := 5_2_scan 5_place 6_* 7_* final
SCAN_SHIFT_STAGES_top := 4_2_scan 4_place [5-9]_* final
scan_shift_database = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(SCAN_SHIFT_STAGES_$(1)),build/$(1)/$(stage).odb)) /dev/null))
SCAN_SHIFT_DATABASE = $(call scan_shift_database,$(LEVEL))
SCAN_SHIFT_LISTING = $(wildcard build/$(LEVEL)/reports/scan_chains.csv)
SCAN_SHIFT_BLOCKS = $(if $(filter top,$(LEVEL)),--block-database "$(call scan_shift_database,slice)")

# Each tool's time-out in seconds: Icarus shifted the routed top (about 310,000 cells with its slices) 768 of
# its 1,914 cycles in the 900 s that serve the slice
SCAN_SHIFT_TIMEOUT_slice := 900
SCAN_SHIFT_TIMEOUT_top := 3600

check-scan-shift: LEVEL ?= slice
check-scan-shift:
	@scripts/scan_shift.py --database "$(SCAN_SHIFT_DATABASE)" $(SCAN_SHIFT_BLOCKS) --timeout $(SCAN_SHIFT_TIMEOUT_$(LEVEL)) \
	  $(if $(SCAN_SHIFT_LISTING),--listing $(SCAN_SHIFT_LISTING)) --work build/own_checks/scan_shift/$(LEVEL)
include flow/top_route.mk
include flow/power.mk

# Memories' Liberty for power and IR
# Each copy is the kit's view with the clock charged the access energy on enabled edges alone, and no other
# internal power or leakage. Both sign-off configurations name these copies, so every run of the command, and
# the flat IR analysis that checks which views the runs read, needs them first.
MEMORY_POWER := build/memory_power
MEMORY_POWER_LIBS := $(patsubst $(LIB_DIR)/%,$(MEMORY_POWER)/%,$(MACRO_LIBS))
.PHONY: memory-power

memory-power: $(MEMORY_POWER_LIBS)

$(MEMORY_POWER)/%.lib: $(LIB_DIR)/%.lib flow/scripts/memory_power.py
	@flow/scripts/memory_power.py $< $@

top-early flat-ir: memory-power

# Whole sign-off
# Rebuilds every level from the checkout to GDS and views, runs the sign-off command on the slice and then on
# the top, each whole and recording its main figures in runs/signoff.csv, and then the project's own checks.
# Every step runs even when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_THREADS ?= 4
SIGNOFF_STEPS := signoff-slice signoff-top check-scan-shift-slice check-scan-shift-top check-reset-x check-lone-slot \
  flat-timing clock-skew flat-ir ir-maps activity-map check-floorplan-final vt-share-final handoff
.PHONY: signoff signoff-slice signoff-top check-scan-shift-slice check-scan-shift-top check-floorplan-final \
  vt-share-final handoff

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-slice: slice-final slice-views memory-power
	signoff run signoff/tfu_slice.toml -j $(SIGNOFF_THREADS) --record

signoff-top: top-final top-views memory-power
	signoff run signoff/steppe_tfu.toml -j $(SIGNOFF_THREADS) --record

check-scan-shift-slice:
	@$(MAKE) --no-print-directory check-scan-shift LEVEL=slice

check-scan-shift-top:
	@$(MAKE) --no-print-directory check-scan-shift LEVEL=top

check-floorplan-final:
	@$(OPENDB_PYTHON) scripts/check_floorplan.py --slice $(SLICE)/final.odb --top $(TOP_BUILD)/final.odb

vt-share-final:
	@scripts/vt_share.py $(SLICE)/final.odb
	@scripts/vt_share.py $(TOP_BUILD)/final.odb
include flow/checks.mk

# Top cells by unit, into the generated table of doc/specification.rst
# Synthesis keeps the hierarchy here, so the units add up to more cells than the flow's flattened netlist.
.PHONY: unit-sizes

unit-sizes: $(TOP_STAND_INS)
	@env DESIGN=steppe_tfu RTL_FILES="$(TOP_RTL_FILES)" SYNTH_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS) $(TOP_SLICE_LIB)" \
	  SYNTH_DELAY_PS=$(TOP_SYNTH_DELAY_PS) scripts/unit_sizes.py --work build/unit_sizes --update doc/specification.rst

# Hand-off: every view of both levels in one folder
# Each level's abstract, GDS, netlist, SPEF and one Liberty view a corner come from its views folder; the
# constraints of each sign-off mode are written from the routed database; a list gives each file's size and
# SHA-256 and the commit.
HANDOFF := build/handoff
HANDOFF_MODES := func shift
handoff: slice-views top-views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/tfu_slice $(HANDOFF)/steppe_tfu
	@cp $(addprefix $(SLICE_VIEWS)/tfu_slice,.lef .gds .v .spef _slow.lib _typical.lib _fast.lib) $(HANDOFF)/tfu_slice/
	@cp $(addprefix $(TOP_VIEWS)/steppe_tfu,.lef .gds .v .spef _slow.lib _typical.lib _fast.lib) $(HANDOFF)/steppe_tfu/
	@for mode in $(HANDOFF_MODES); do \
	  $(RUN) handoff_slice_$$mode $(SLICE)/logs/handoff_sdc_$$mode.log env $(SLICE_STAGE_ENV) \
	    STAGE_INPUT=$(SLICE)/final.odb STAGE_CORNERS=slow SIGNOFF_MODE=$$mode \
	    STAGE_OUTPUT=$(HANDOFF)/tfu_slice/tfu_slice_$$mode.sdc $(OPENROAD) flow/scripts/handoff_sdc.tcl || exit 1; \
	  $(RUN) handoff_top_$$mode $(TOP_BUILD)/logs/handoff_sdc_$$mode.log env $(TOP_ROUTE_ENV) \
	    STAGE_INPUT=$(TOP_BUILD)/final.odb STAGE_CORNERS=slow SIGNOFF_MODE=$$mode \
	    STAGE_OUTPUT=$(HANDOFF)/steppe_tfu/steppe_tfu_$$mode.sdc $(TOP_OPENROAD) flow/scripts/handoff_sdc.tcl || exit 1; \
	done
	@scripts/handoff_list.py $(HANDOFF) $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo -modified) \
	  > $(HANDOFF)/files.txt
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/files.txt) - 2)) files in $(HANDOFF), listed in $(HANDOFF)/files.txt"
