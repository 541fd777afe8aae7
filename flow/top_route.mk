# Top level steppe_tfu from placement to GDS and views

# Slice views for every corner
# The stages read the slice's timing view of each corner they load, and the stream merges its GDS. As in the
# placement stages, the views stay out of the prerequisites and their stamps hash them instead.
TOP_SLICE_SLOW_LIB = $(TOP_SLICE_VIEWS)/tfu_slice_slow.lib
TOP_SLICE_TYPICAL_LIB = $(TOP_SLICE_VIEWS)/tfu_slice_typical.lib
TOP_SLICE_FAST_LIB = $(TOP_SLICE_VIEWS)/tfu_slice_fast.lib
TOP_SLICE_VIEW_LEF = $(TOP_SLICE_VIEWS)/tfu_slice.lef
TOP_SLICE_GDS = $(TOP_SLICE_VIEWS)/tfu_slice.gds
TOP_SLICE_VIEW_LIBS = $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_TYPICAL_LIB) $(TOP_SLICE_FAST_LIB)

# Clock tree
# The RTL's clock gates and the spacing of the local trees' buffers in um
TOP_CLOCK_GATES := 19
TOP_CTS_BUFFER_DISTANCE := 80
# The trunk's buffer and its longest stages in um, up the short leg and along the spine. A stage up the short
# leg spans a slice with its channel (about 146 um), since no row lies over a slice. Along the spine, stages of
# 65 um rather than one slice pitch left the far regions' arrivals less wire-bound, and the spread of the groups'
# means at FF fell from 47 to 31 ps for 35 ps more insertion delay (top-cts-05, on the stand-in placement).
TOP_CLOCK_TRUNK_BUFFER := BUFx12_ASAP7_75t_L
TOP_CLOCK_TRUNK_STAGE_UM := 160
TOP_CLOCK_SPINE_STAGE_UM := 65
# The regions' lines are of the trunk's own cell. Lines of BUFx4 took 28 to 40 ps a step, changing with their
# loads, and left 1,587 registers more than 30 ps off at the tree stage; BUFx12 took 22 to 30 ps and left 233
# (top-cts-05).
TOP_CLOCK_LINE_BUFFER := BUFx12_ASAP7_75t_L
# Leaves of 30 flops within 50 um drove their clock pins at up to 329 ps of slew at SS on the global routes,
# 2,706 of 8,050 pins over the specification's 60 ps (top-route-06's routes, balanced). The slice's leaves of
# 20 flops within 25 um pass sign-off's clock slew.
TOP_CTS_CLUSTER_SIZE := 20
TOP_CTS_CLUSTER_DIAMETER := 25
TOP_CTS_SETTINGS = $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(TOP_CTS_CLUSTER_SIZE) $(TOP_CTS_CLUSTER_DIAMETER) \
	$(CLOCK_WIRE_LAYER) $(TOP_CLOCK_GATES) $(TOP_CTS_BUFFER_DISTANCE) $(TOP_CLOCK_TRUNK_BUFFER) \
	$(TOP_CLOCK_TRUNK_STAGE_UM) $(TOP_CLOCK_SPINE_STAGE_UM) $(TOP_CLOCK_LINE_BUFFER)

# Repair and routing, with the slice flow's margins, fanout limit, adjustment and iterations
# TOP_REPAIR_TNS is the share of failing endpoints, in percent, whose setup is repaired beyond the worst.
TOP_REPAIR_CORNERS := slow fast
# The ECO after the hold stage times every corner that sign-off does
TOP_ECO_CORNERS := slow typical fast
TOP_REPAIR_TNS ?= 20
# Hold buffers may add at most this share of the cells, in percent; and hold repair on the routed wires, which
# a run with its route cut short may turn off (0)
TOP_HOLD_BUFFER_PCT := 30
# Hold buffers that one pass of repair may insert. On top-route-11's balanced global routes, against 4,226 failing
# endpoints, repair placed 19 buffers in its first ten passes at one a pass and 23 at twenty a pass, about 30 s
# a pass, so hold repair on routes stays slow either way.
TOP_HOLD_REPAIRS_PER_PASS := 20
TOP_ROUTE_HOLD_REPAIR := 1
# The second ECO (flow/top/eco_limits.tcl): sign-off's slew limit at SS and the margin that its sizing aims
# under it, the clock slew limit at TT with 5 ps of margin, the widest gap between a clock net's sinks that splits it
# there, the reach of a register to a leaf, the distance beyond which a clock root goes back to its port, and the
# buffer that takes a delay cell's place on a setup miss (all in ps or um)
TOP_ECO_SLEW_LIMIT := 320
TOP_ECO_SLEW_TARGET := 290
TOP_ECO_CLOCK_SLEW := 55
TOP_ECO_CLOCK_GAP := 20
TOP_ECO_LEAF := 30
TOP_ECO_ROOT := 10
TOP_ECO_SETUP_BUFFER := BUFx2_ASAP7_75t_R
TOP_ECO_LIMIT_SETTINGS = $(TOP_ECO_SLEW_LIMIT) $(TOP_ECO_SLEW_TARGET) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_CLOCK_GAP) \
	$(TOP_ECO_LEAF) $(TOP_ECO_ROOT) $(TOP_ECO_SETUP_BUFFER)
# Hold delay chains on the routed top: each cell with its delay at FF and at SS in ps, the longest first, and the
# rounds. The delays are the Liberty's at light load, rounded down at FF and up at SS, so that a chain errs toward
# hold met and setup kept (HB4xp67 34 to 41 ps at FF and 67 to 83 ps at SS, BUFx2 13 to 19 and 24 to 39). HB4xp67
# belongs to the weak cells that DONT_USE keeps out of logic; only this stage places it.
TOP_HOLD_CELLS := HB4xp67_ASAP7_75t_R 30 80 BUFx2_ASAP7_75t_R 12 30
TOP_HOLD_ROUNDS := 3
TOP_REPAIR_SETTINGS = $(TOP_REPAIR_CORNERS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(REPAIR_MAX_FANOUT) $(TOP_REPAIR_TNS) \
	$(TOP_HOLD_BUFFER_PCT) $(TOP_HOLD_REPAIRS_PER_PASS)
# Rounds of global routing against overflow, and of detailed routing. The detailed router stops early once it
# has no violations left; the slice's 64 rounds as the limit (-droute_end_iter counts from 0). The route is one
# pass: a second call of the router on a routed database keeps its wires and repairs none of its violations
# (top-route-08). It runs on eleven threads, pinned, since its result follows the thread count; that leaves four
# for a run of the other stages (TOP_THREADS) beside it.
TOP_GRT_ITERATIONS := 6
# M7's adjustment, lower than the other layers' since it runs over the slices with no pins to reach
TOP_M7_ADJUSTMENT := 0.10
TOP_ROUTE_ITERATIONS := 64
TOP_ROUTE_THREADS := 11
# Repair on the global routes after the clock balance; a run whose global route still overflows can turn it off (0)
TOP_GRT_REPAIR := 1
TOP_ROUTE_SETTINGS = $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(ROUTE_ADJUSTMENT) $(TOP_M7_ADJUSTMENT) $(TOP_GRT_ITERATIONS) \
	$(TOP_GRT_REPAIR)

# Picture of the routed top, in pixels across
TOP_PICTURE_WIDTH := 800

# Views: one timing view a corner, in the functional mode
TOP_VIEW_CORNERS := slow typical fast
TOP_VIEWS := $(TOP_BUILD)/views

# Stage environment
# Each corner's cell libraries carry the slice's view of that corner, so a session with several corners times
# each slice by the right one.
TOP_ROUTE_ENV = $(TOP_ENV) STAGE_SDC=$(TOP_SDC) STAGE_REPORTS=$(TOP_BUILD)/reports \
	SS_LIBS="$(SS_LIBS) $(TOP_SLICE_SLOW_LIB)" TT_LIBS="$(TT_LIBS) $(TOP_SLICE_TYPICAL_LIB)" \
	FF_LIBS="$(FF_LIBS) $(TOP_SLICE_FAST_LIB)" SLICE_SLOW_LIB=$(TOP_SLICE_SLOW_LIB) \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) CLOCK_PORT=clk SLICE_CLOCK_PIN=clk \
	CLOCK_GATES=$(TOP_CLOCK_GATES) CTS_BUFFER_DISTANCE=$(TOP_CTS_BUFFER_DISTANCE) TOP_CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) TOP_CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) CLOCK_TRUNK_BUFFER=$(TOP_CLOCK_TRUNK_BUFFER) CLOCK_TRUNK_STAGE_UM=$(TOP_CLOCK_TRUNK_STAGE_UM) CLOCK_SPINE_STAGE_UM=$(TOP_CLOCK_SPINE_STAGE_UM) CLOCK_LINE_BUFFER=$(TOP_CLOCK_LINE_BUFFER) REPAIR_TNS_PCT=$(TOP_REPAIR_TNS) HOLD_BUFFER_PCT=$(TOP_HOLD_BUFFER_PCT) HOLD_REPAIRS_PER_PASS=$(TOP_HOLD_REPAIRS_PER_PASS) \
	GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) TOP_M7_ADJUSTMENT=$(TOP_M7_ADJUSTMENT) GRT_REPAIR=$(TOP_GRT_REPAIR) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	DESIGN=steppe_tfu
TOP_ROUTE_INPUTS = $(TOP_SDC) $(TOP_SLICE_VIEW_LIBS) flow/scripts/constraints.tcl $(TCL_INPUTS)

.PHONY: top-cts top-route-global top-route top-final top-views

# Clock tree, with the slices hung on it after
$(TOP_BUILD)/5_1_tree.stamp: $(TOP_BUILD)/4_place.odb FORCE | $(TOP_BUILD)/reports
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(TOP_CTS_SETTINGS)" $< $(TOP_ROUTE_INPUTS) \
	  flow/top/clock_tree.tcl flow/top/clock_groups.tcl flow/top/rows.tcl

$(TOP_BUILD)/5_1_tree.odb: $(TOP_BUILD)/5_1_tree.stamp
	@$(RUN) top_clock_tree $(TOP_BUILD)/logs/5_1_tree.log env STAGE_INPUT=$(TOP_BUILD)/4_place.odb STAGE_OUTPUT=$@ \
	  $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/top/clock_tree.tcl

# Timing repair against the built tree, setup at SS and hold at SS and FF
$(TOP_BUILD)/5_cts.stamp: $(TOP_BUILD)/5_1_tree.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(CLOCK_WIRE_LAYER) $(TOP_REPAIR_SETTINGS)" $< $(TOP_ROUTE_INPUTS) \
	  flow/top/repair_timing.tcl flow/top/rows.tcl

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.stamp
	@$(RUN) top_repair_timing $(TOP_BUILD)/logs/5_2_repair.log env STAGE_INPUT=$(TOP_BUILD)/5_1_tree.odb \
	  STAGE_OUTPUT=$@ STAGE_CORNERS="$(TOP_REPAIR_CORNERS)" $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/top/repair_timing.tcl
	@scripts/vt_share.py $@ | tee $(TOP_BUILD)/reports/cts_vt.txt

# Timing reports at SS and at FF, each corner alone, by the slice flow's script
# They write reports only, so they are kept out of the stages' stamps.
TOP_REPORT_INPUTS = flow/scripts/report_timing.tcl flow/scripts/report_paths.tcl $(TOP_ROUTE_INPUTS)

$(TOP_BUILD)/reports/cts_timing.txt: $(TOP_BUILD)/5_cts.odb $(TOP_REPORT_INPUTS) | $(TOP_BUILD)/reports
	@for corner in slow fast; do \
	  $(RUN) top_report_cts_$$corner $(TOP_BUILD)/logs/5_3_report_$$corner.log env STAGE_INPUT=$< \
	    STAGE_CORNERS=$$corner REPORT_NAME=cts REPORT_PARASITICS=estimated $(TOP_ROUTE_ENV) $(TOP_OPENROAD) \
	    flow/scripts/report_timing.tcl || exit 1; \
	done
	@grep -H . $(TOP_BUILD)/reports/cts_slow_summary.txt $(TOP_BUILD)/reports/cts_fast_summary.txt > $@

top-cts: $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/reports/cts_timing.txt

# Global routing, with repair on its estimate
$(TOP_BUILD)/6_1_grt.stamp: $(TOP_BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(TOP_ROUTE_SETTINGS) $(TOP_REPAIR_SETTINGS)" $< $(TOP_ROUTE_INPUTS) \
	  flow/top/global_route.tcl flow/top/route_resources.tcl flow/top/rows.tcl

$(TOP_BUILD)/6_1_grt.odb: $(TOP_BUILD)/6_1_grt.stamp
	@$(RUN) top_global_route $(TOP_BUILD)/logs/6_1_grt.log env STAGE_INPUT=$(TOP_BUILD)/5_cts.odb STAGE_OUTPUT=$@ \
	  STAGE_CORNERS="$(TOP_REPAIR_CORNERS)" $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/top/global_route.tcl

# Clock balance on the global routes, at SS alone
$(TOP_BUILD)/6_1_balance.stamp: $(TOP_BUILD)/6_1_grt.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(TOP_ROUTE_SETTINGS) $(TOP_CLOCK_LINE_BUFFER)" $< $(TOP_ROUTE_INPUTS) \
	  flow/top/clock_balance.tcl flow/top/clock_groups.tcl flow/top/route_resources.tcl flow/top/rows.tcl

$(TOP_BUILD)/6_1_balance.odb: $(TOP_BUILD)/6_1_balance.stamp
	@$(RUN) top_clock_balance $(TOP_BUILD)/logs/6_1_balance.log env STAGE_INPUT=$(TOP_BUILD)/6_1_grt.odb \
	  STAGE_OUTPUT=$@ $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/top/clock_balance.tcl

# Timing repair on the global routes, at SS and FF
$(TOP_BUILD)/6_1_repair.stamp: $(TOP_BUILD)/6_1_balance.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(TOP_ROUTE_SETTINGS) $(TOP_REPAIR_SETTINGS)" $< $(TOP_ROUTE_INPUTS) \
	  flow/top/route_repair.tcl flow/top/route_resources.tcl flow/top/rows.tcl

$(TOP_BUILD)/6_1_repair.odb: $(TOP_BUILD)/6_1_repair.stamp
	@$(RUN) top_route_repair $(TOP_BUILD)/logs/6_1_repair.log env STAGE_INPUT=$(TOP_BUILD)/6_1_balance.odb \
	  STAGE_OUTPUT=$@ STAGE_CORNERS="$(TOP_REPAIR_CORNERS)" $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/top/route_repair.tcl

top-route-global: $(TOP_BUILD)/6_1_repair.odb $(TOP_BUILD)/reports/congestion_map.png

# Congestion picture of the global routes that the detailed route starts from
$(TOP_BUILD)/reports/congestion_map.png: $(TOP_BUILD)/6_1_repair.odb flow/top/congestion_map.py \
    flow/top/congestion_picture.py flow/top/ir_map.py | $(TOP_BUILD)/reports
	@$(RUN) top_congestion_map $(TOP_BUILD)/logs/6_1_congestion_map.log $(OPENDB_PYTHON) flow/top/congestion_map.py \
	  $< $(TOP_BUILD)/reports/congestion_map.csv $(TOP_BUILD)/reports/congestion_outline.txt
	@$(RUN) top_congestion_picture $(TOP_BUILD)/logs/6_1_congestion_picture.log $(PYTHON_EXE) \
	  flow/top/congestion_picture.py $(TOP_BUILD)/reports/congestion_map.csv \
	  $(TOP_BUILD)/reports/congestion_outline.txt $@

# Detailed routing, by the slice flow's script
$(TOP_BUILD)/6_2_route.stamp: $(TOP_BUILD)/6_1_repair.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(TOP_ROUTE_SETTINGS) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS)" $< \
	  flow/top/detail_route.tcl \
	  $(TOP_SLICE_VIEW_LIBS) $(TCL_INPUTS)

$(TOP_BUILD)/6_2_route.odb: $(TOP_BUILD)/6_2_route.stamp
	@$(RUN) top_detail_route $(TOP_BUILD)/logs/6_2_route.log env STAGE_INPUT=$(TOP_BUILD)/6_1_repair.odb STAGE_OUTPUT=$@ \
	  $(TOP_ROUTE_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_OPENROAD) flow/top/detail_route.tcl

# Clock balance on the extracted routed wires, extracted by the slice flow's script in a session of its own
# A stage that routes on the routed top stops with status 3 when a pin has lost its access point, and runs again
# with that pin's net routed as well, at most five times (flow/top/route_eco.tcl). The shell runs with -e, so
# the status is taken with || inside the loop: taken after the command, a status of 3 ended the recipe instead
# (top-route-20's hold stage).
$(TOP_BUILD)/6_3_balance.stamp: $(TOP_BUILD)/6_2_route.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(TOP_ROUTE_SETTINGS) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS) \
	  $(TOP_CLOCK_LINE_BUFFER) $(RCX_RULES)" $< $(TOP_ROUTE_INPUTS) \
	  flow/top/route_balance.tcl flow/top/clock_groups.tcl flow/top/route_eco.tcl flow/top/route_resources.tcl \
	  flow/top/rows.tcl flow/scripts/extract.tcl

$(TOP_BUILD)/6_3_balance.odb: $(TOP_BUILD)/6_3_balance.stamp
	@$(RUN) top_extract $(TOP_BUILD)/logs/6_3_1_extract.log env STAGE_INPUT=$(TOP_BUILD)/6_2_route.odb \
	  STAGE_OUTPUT=$(TOP_BUILD)/6_2_route.spef $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/scripts/extract.tcl
	@rm -f $(TOP_BUILD)/reports/route_balance_access_nets.txt; for attempt in 1 2 3 4 5; do status=0; \
	  $(RUN) top_route_balance $(TOP_BUILD)/logs/6_3_2_balance.log env STAGE_INPUT=$(TOP_BUILD)/6_2_route.odb \
	    STAGE_OUTPUT=$@ STAGE_SPEF=$(TOP_BUILD)/6_2_route.spef $(TOP_ROUTE_ENV) \
	    ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_OPENROAD) flow/top/route_balance.tcl || status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; exit 1

# Hold repair on the extracted routed wires, extracted again after the balance
$(TOP_BUILD)/6_3_hold.stamp: $(TOP_BUILD)/6_3_balance.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(TOP_REPAIR_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_ROUTE_ITERATIONS) \
	  $(TOP_ROUTE_THREADS) $(TOP_ROUTE_HOLD_REPAIR) $(TOP_HOLD_CELLS) $(TOP_HOLD_ROUNDS) $(RCX_RULES)" $< $(TOP_ROUTE_INPUTS) \
	  flow/top/route_hold.tcl flow/top/hold_chains.tcl flow/top/route_eco.tcl flow/top/route_resources.tcl \
	  flow/top/rows.tcl flow/scripts/extract.tcl

$(TOP_BUILD)/6_3_hold.odb: $(TOP_BUILD)/6_3_hold.stamp
	@$(RUN) top_extract $(TOP_BUILD)/logs/6_3_3_extract.log env STAGE_INPUT=$(TOP_BUILD)/6_3_balance.odb \
	  STAGE_OUTPUT=$(TOP_BUILD)/6_3_balance.spef $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/scripts/extract.tcl
	@rm -f $(TOP_BUILD)/reports/route_hold_access_nets.txt; for attempt in 1 2 3 4 5; do status=0; \
	  $(RUN) top_route_hold $(TOP_BUILD)/logs/6_3_4_hold.log env STAGE_INPUT=$(TOP_BUILD)/6_3_balance.odb \
	    STAGE_OUTPUT=$@ STAGE_SPEF=$(TOP_BUILD)/6_3_balance.spef STAGE_CORNERS="$(TOP_REPAIR_CORNERS)" \
	    $(TOP_ROUTE_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) HOLD_REPAIR=$(TOP_ROUTE_HOLD_REPAIR) \
	    HOLD_CELLS="$(TOP_HOLD_CELLS)" HOLD_ROUNDS=$(TOP_HOLD_ROUNDS) $(TOP_OPENROAD) flow/top/route_hold.tcl || status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; exit 1

# ECO on the routed wires of the hold stage: sizing and hold buffers at every corner, and the nets of its route's
# last violations routed again
$(TOP_BUILD)/6_4_eco.stamp: $(TOP_BUILD)/6_3_hold.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(TOP_ECO_CORNERS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(TOP_REPAIR_TNS) \
	  $(TOP_HOLD_BUFFER_PCT) $(TOP_HOLD_REPAIRS_PER_PASS) $(TOP_ROUTE_SETTINGS) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS) \
	  $(RCX_RULES)" $< $(TOP_ROUTE_INPUTS) flow/top/eco.tcl flow/top/route_eco.tcl flow/top/route_resources.tcl \
	  flow/top/rows.tcl flow/scripts/extract.tcl

$(TOP_BUILD)/6_4_eco.odb: $(TOP_BUILD)/6_4_eco.stamp
	@$(RUN) top_extract $(TOP_BUILD)/logs/6_4_1_extract.log env STAGE_INPUT=$(TOP_BUILD)/6_3_hold.odb \
	  STAGE_OUTPUT=$(TOP_BUILD)/6_3_hold.spef $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/scripts/extract.tcl
	@rm -f $(TOP_BUILD)/reports/route_eco_access_nets.txt; for attempt in 1 2 3 4 5; do status=0; \
	  $(RUN) top_eco $(TOP_BUILD)/logs/6_4_2_eco.log env STAGE_INPUT=$(TOP_BUILD)/6_3_hold.odb \
	    STAGE_OUTPUT=$@ STAGE_SPEF=$(TOP_BUILD)/6_3_hold.spef STAGE_CORNERS="$(TOP_ECO_CORNERS)" \
	    ECO_DRC_REPORT=route_hold_drc.rpt $(TOP_ROUTE_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	    $(TOP_OPENROAD) flow/top/eco.tcl || status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; exit 1

# Second ECO on the first one's routed wires: slew misses, clock roots, registers on inner clock nets, clock nets
# over the limit and delay cells on setup misses, each change timed again, and the changed nets routed
$(TOP_BUILD)/6_5_limits.stamp: $(TOP_BUILD)/6_4_eco.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(TOP_ECO_CORNERS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(TOP_REPAIR_TNS) \
	  $(TOP_HOLD_BUFFER_PCT) $(TOP_HOLD_REPAIRS_PER_PASS) $(TOP_ECO_LIMIT_SETTINGS) $(TOP_ROUTE_SETTINGS) \
	  $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS) $(RCX_RULES)" $< $(TOP_ROUTE_INPUTS) flow/top/eco_limits.tcl \
	  flow/top/route_eco.tcl flow/top/route_resources.tcl flow/top/rows.tcl flow/scripts/extract.tcl

$(TOP_BUILD)/6_5_limits.odb: $(TOP_BUILD)/6_5_limits.stamp
	@$(RUN) top_extract $(TOP_BUILD)/logs/6_5_1_extract.log env STAGE_INPUT=$(TOP_BUILD)/6_4_eco.odb \
	  STAGE_OUTPUT=$(TOP_BUILD)/6_4_eco.spef $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/scripts/extract.tcl
	@rm -f $(TOP_BUILD)/reports/route_limits_access_nets.txt; for attempt in 1 2 3 4 5; do status=0; \
	  $(RUN) top_eco_limits $(TOP_BUILD)/logs/6_5_2_limits.log env STAGE_INPUT=$(TOP_BUILD)/6_4_eco.odb \
	    STAGE_OUTPUT=$@ STAGE_SPEF=$(TOP_BUILD)/6_4_eco.spef STAGE_CORNERS="$(TOP_ECO_CORNERS)" \
	    ECO_SLEW_LIMIT_PS=$(TOP_ECO_SLEW_LIMIT) ECO_SLEW_TARGET_PS=$(TOP_ECO_SLEW_TARGET) \
	    ECO_CLOCK_SLEW_PS=$(TOP_ECO_CLOCK_SLEW) ECO_CLOCK_GAP_UM=$(TOP_ECO_CLOCK_GAP) ECO_LEAF_UM=$(TOP_ECO_LEAF) \
	    ECO_ROOT_UM=$(TOP_ECO_ROOT) ECO_SETUP_BUFFER=$(TOP_ECO_SETUP_BUFFER) $(TOP_ROUTE_ENV) \
	    ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_OPENROAD) flow/top/eco_limits.tcl || status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; exit 1

top-route: $(TOP_BUILD)/6_5_limits.odb

# Fill and the final database, by the slice flow's script
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/6_5_limits.odb FORCE | $(TOP_BUILD)/reports
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(FILL_CELLS)" $< flow/scripts/final.tcl $(TOP_SLICE_VIEW_LIBS) $(TCL_INPUTS)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	@$(RUN) top_final $(TOP_BUILD)/logs/7_1_final.log env STAGE_INPUT=$(TOP_BUILD)/6_5_limits.odb STAGE_OUTPUT=$@ \
	  $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/scripts/final.tcl
	@scripts/vt_share.py $@ | tee $(TOP_BUILD)/reports/final_vt.txt

$(TOP_BUILD)/reports/final_timing.txt: $(TOP_BUILD)/final.odb $(TOP_REPORT_INPUTS) | $(TOP_BUILD)/reports
	@for corner in slow fast; do \
	  $(RUN) top_report_final_$$corner $(TOP_BUILD)/logs/7_2_report_$$corner.log env STAGE_INPUT=$< \
	    STAGE_CORNERS=$$corner REPORT_NAME=final REPORT_PARASITICS=extracted $(TOP_ROUTE_ENV) $(TOP_OPENROAD) \
	    flow/scripts/report_timing.tcl || exit 1; \
	done
	@grep -H . $(TOP_BUILD)/reports/final_slow_summary.txt $(TOP_BUILD)/reports/final_fast_summary.txt > $@

# GDS, streamed by KLayout with the kit's cells and the slice's GDS, and a picture of the routed top, by the slice
# flow's scripts
# The slice's abstract is the top's only macro.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb flow/scripts/stream.py flow/scripts/picture.py
	@$(RUN) top_stream $(TOP_BUILD)/logs/7_3_stream.log env MACRO_LEFS=$(TOP_SLICE_VIEW_LEF) klayout -zz \
	  -rd def_file=$(TOP_BUILD)/final.def -rd gds_file=$@ -rd top=steppe_tfu -rd block_gds=$(TOP_SLICE_GDS) \
	  -rd block_name=tfu_slice -rd block_count=8 -r flow/scripts/stream.py
	@$(RUN) top_picture $(TOP_BUILD)/logs/7_4_picture.log klayout -zz -rd gds_file=$@ \
	  -rd folder=$(TOP_BUILD)/reports -rd width=$(TOP_PICTURE_WIDTH) -r flow/scripts/picture.py

top-final: $(TOP_BUILD)/final.gds $(TOP_BUILD)/reports/final_timing.txt

# Hand-off views: abstract, SPEF, netlist, constraints and one timing view a corner, each in a session of its own
$(TOP_VIEWS):
	mkdir -p $@

$(TOP_VIEWS)/views.stamp: $(TOP_BUILD)/final.odb FORCE | $(TOP_VIEWS)
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(TOP_VIEW_CORNERS) $(RCX_RULES) $(FILL_CELLS)" $< $(TOP_ROUTE_INPUTS) \
	  flow/top/views.tcl flow/scripts/abstract.py flow/scripts/extract.tcl $(OPENDB_INPUTS)

$(TOP_VIEWS)/views.done: $(TOP_VIEWS)/views.stamp $(TOP_BUILD)/final.gds
	@$(RUN) top_abstract $(TOP_BUILD)/logs/views_abstract.log \
	  $(OPENDB_PYTHON) flow/scripts/abstract.py $(TOP_BUILD)/final.odb $(TOP_VIEWS)/steppe_tfu.lef
	@$(RUN) top_views_extract $(TOP_BUILD)/logs/views_extract.log env STAGE_INPUT=$(TOP_BUILD)/final.odb \
	  STAGE_OUTPUT=$(TOP_VIEWS)/steppe_tfu.spef $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/scripts/extract.tcl
	@for corner in $(TOP_VIEW_CORNERS); do \
	  $(RUN) top_view_$$corner $(TOP_BUILD)/logs/views_$$corner.log env STAGE_INPUT=$(TOP_BUILD)/final.odb \
	    STAGE_CORNERS=$$corner STAGE_SPEF=$(TOP_VIEWS)/steppe_tfu.spef STAGE_VIEWS=$(TOP_VIEWS) \
	    STAGE_HANDOFF=$$([ $$corner = slow ] && echo 1 || echo 0) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/top/views.tcl \
	    || exit 1; \
	done
	cp $(TOP_BUILD)/final.gds $(TOP_VIEWS)/steppe_tfu.gds
	@touch $@

top-views: $(TOP_VIEWS)/views.done
