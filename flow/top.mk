# Top level steppe_tfu

TOP_BUILD ?= build/top
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_THREADS ?= 4
TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_ODB_PYTHON = openroad -python -no_splash -exit
TOP_PYTHON ?= python3
TOP_SDC := flow/constraints/steppe_tfu.sdc

# The map picture needs the klayout module
TOP_KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# Slice views
# The hardened slice's abstract and slow timing view, as the slice flow writes them, and the stand-ins until
# they exist
TOP_SLICE_VIEWS ?= build/slice/views
TOP_SLICE_LEF ?= $(or $(wildcard $(TOP_SLICE_VIEWS)/tfu_slice.lef),$(TOP_BUILD)/stand_in/tfu_slice.lef)
TOP_SLICE_LIB ?= $(or $(wildcard $(TOP_SLICE_VIEWS)/tfu_slice_slow.lib),$(TOP_BUILD)/stand_in/tfu_slice.lib)

# The top's routers read a copy of the abstract whose M6 obstruction the top's floorplan draws instead, so that
# the global router keeps M7 open over the slices (flow/top/route_lef.py). Signoff and the hand-off read the
# abstract itself.
TOP_ROUTE_LEF = $(TOP_BUILD)/slice_route/tfu_slice.lef
TOP_SLICE_OBSTRUCTIONS = $(TOP_BUILD)/slice_route/obstructions.txt

# Only the stand-ins are made here. The slice's views stay out of the prerequisites, since make would otherwise
# rebuild the slice through to routing; their stamps hash them instead.
TOP_STAND_INS = $(filter $(TOP_BUILD)/stand_in/%,$(TOP_SLICE_LEF) $(TOP_SLICE_LIB))

# Synthesis
# The slice is a black box, declared by its Liberty. ABC's delay leaves out the scan flops, the wires and
# the repair buffers that placement adds. In run top-place-10 the normalizer's carry chain arrived at 774 ps
# on the synthesized netlist and at 1,099 ps once placed, so the top's target is 600 ps rather than the
# slice's 700 ps. It leaves about 200 ps of the period to placement.
TOP_NETLIST ?= $(TOP_BUILD)/synth/1_synth.v
TOP_RTL_FILES = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_SYNTH_DELAY_PS ?= 600
TOP_PLANNED_CELLS ?= 16000

# Floorplan
# The spine along the long leg's outer edge, the normalizer region at its right end and the register file
# strip at the top of the short leg, in um. Each channel between two slices is as wide as the specification's
# limit allows with the slices' pins on the top's tracks.
# At 32 um the spine's global routes used more than 90% of the tracks in 102 bins of 5.7 um, up to 122% beside
# s2's pins, and the detailed route still had 3,389 violations after seven iterations, nearly all of them in
# the spine under s2 (run top-route-28). 41 um gives it about 28% more tracks.
TOP_SPINE ?= 41
TOP_NORMALIZER_WIDTH ?= 42
TOP_AHB_HEIGHT ?= 24
TOP_CHANNEL_LIMIT := 12
TOP_TAP_DISTANCE := 25
TOP_SLICE_HALO := 2
# A strip of the top's own over the long leg's slices, in um, where the fill port's pins stand and where its bits
# may turn. With the notch's edge on the slices' edge, the global router's row of tiles at the pins straddled
# the edge, and the bits turned on M6 over s1, against the slice's straps: 305 units of overflow there and 477
# M6 shorts and 227 V6 spacing markers after the detailed route's second iteration (run top-route-16). The strip
# holds no rows: it is only for routing.
TOP_NOTCH_STRIP := 2.16

# Bump array over the L: pitch, pad size and the first pad's centre, in um
TOP_BUMP_PITCH ?= 48
TOP_BUMP_PAD ?= 16
TOP_BUMP_ORIGIN ?= 32 24

# Generated feed points, committed for signoff
TOP_SOURCES ?= signoff/steppe_tfu.sources.toml

# Placement
# The top routes signals on M2 to M7 and clocks on M4 to M7, the specification's M1 to M7 over the cells' M1
# pins. The density is the slice's. The top's rows are far emptier, so it only sets how tightly the placer
# packs each unit.
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
TOP_PLACE_DENSITY ?= 0.62
TOP_PLACE_PAD ?= 1

# Scan
# Synchronizer first stages and reset synchronizer flops stay plain flops, off the chains.
TOP_SCAN_KEEP_SYNCHRONIZERS := 1
# Chains 0 to 47 pass through the slices, six a slice. Chains 48 to 56 hold the top's core clock flops, each a U
# from the long leg's outer edge, where the stitch places their ports on M5 and M3 in turn. Chain 57 holds the
# register file's hclk flops, a U from the top of the short leg, where its ports are. Every port buffer is moved
# beside its pin.
TOP_SCAN_SLICE_CHAINS := 6
TOP_SCAN_FIRST_CHAIN := 48
TOP_SCAN_CORE_CHAINS := 9
TOP_SCAN_CORE_EDGE := bottom
TOP_SCAN_PIN_LAYERS := M5 M3
TOP_SCAN_FABRIC_CHAIN := 57
TOP_SCAN_FABRIC_EDGE := top
TOP_SCAN_CHAIN_MAX := 1000
TOP_SCAN_BAND := 2.16
TOP_SCAN_BUFFER := BUFx2_ASAP7_75t_R
TOP_SCAN_BUFFER_PLACEMENT := centred

# Early IR analysis: memory activity, the virus's (activity) or every access every cycle (full), and the top's
# cell count for its logic power
TOP_MEMORY_ACTIVITY ?= activity
TOP_LOGIC_CELLS ?= $(TOP_PLANNED_CELLS)
TOP_IR = $(TOP_BUILD)/ir_early_$(TOP_MEMORY_ACTIVITY)_$(TOP_LOGIC_CELLS)

TOP_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_PLATFORM) TOP_RESULTS=$(TOP_BUILD) \
	TOP_SPINE=$(TOP_SPINE) TOP_NORMALIZER_WIDTH=$(TOP_NORMALIZER_WIDTH) TOP_AHB_HEIGHT=$(TOP_AHB_HEIGHT) \
	TOP_CHANNEL_LIMIT=$(TOP_CHANNEL_LIMIT) TOP_TAP_DISTANCE=$(TOP_TAP_DISTANCE) \
	TOP_SLICE_HALO=$(TOP_SLICE_HALO) TOP_NOTCH_STRIP=$(TOP_NOTCH_STRIP) TOP_SLICE_OBSTRUCTIONS=$(TOP_SLICE_OBSTRUCTIONS) \
	TOP_BUMP_PITCH=$(TOP_BUMP_PITCH) TOP_BUMP_PAD=$(TOP_BUMP_PAD) TOP_BUMP_ORIGIN="$(TOP_BUMP_ORIGIN)" \
	TOP_SOURCES=$(TOP_SOURCES) TOP_MEMORY_ACTIVITY=$(TOP_MEMORY_ACTIVITY) TOP_LOGIC_CELLS=$(TOP_LOGIC_CELLS)

# Placement stages read the session and constraints by the slice flow's scripts, with the top's settings
TOP_STAGE_ENV = $(TOP_ENV) STAGE_SDC=$(TOP_SDC) STAGE_REPORTS=$(TOP_BUILD)/reports \
	MACRO_LIBS="$(MACRO_LIBS) $(TOP_SLICE_LIB)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
	CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_PAD=$(TOP_PLACE_PAD)

.PHONY: top-stand-in top-synth top-scan top-floorplan top-pdn top-pins top-sources top-ir-early \
	top-place-global top-scan-stitch top-place top-early top-clean

$(TOP_BUILD)/reports:
	mkdir -p $@

# Stand-ins
$(TOP_BUILD)/stand_in/tfu_slice.lef $(TOP_BUILD)/stand_in/tfu_slice.lib $(TOP_BUILD)/stand_in/steppe_tfu.v: \
		flow/top/stand_in.py
	$(TOP_PYTHON) flow/top/stand_in.py $(TOP_BUILD)/stand_in

top-stand-in: $(TOP_BUILD)/stand_in/tfu_slice.lef

# Synthesis with the slice as a black box, by the slice flow's script
# Each stage's stamp holds the hash of its inputs, settings and tool versions, as in the slice flow.
$(TOP_BUILD)/synth/1_synth.stamp: $(TOP_STAND_INS) FORCE | $(TOP_BUILD)/reports
	@mkdir -p $(TOP_BUILD)/synth
	@$(STAMP) $@ "$(TOOL_VERSIONS) steppe_tfu $(TOP_SYNTH_DELAY_PS) $(TOP_PLANNED_CELLS) $(SYNTH_FLOP_LIB) \
	  $(DONT_USE) $(SS_LIBS) $(MACRO_LIBS)" $(TOP_RTL_FILES) $(TOP_SLICE_LIB) flow/scripts/synth.tcl

$(TOP_BUILD)/synth/1_synth.v: $(TOP_BUILD)/synth/1_synth.stamp
	@$(RUN) top_synth $(TOP_BUILD)/logs/1_synth.log env DESIGN=steppe_tfu RTL_FILES="$(TOP_RTL_FILES)" \
	  SYNTH_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS) $(TOP_SLICE_LIB)" RESULTS=$(TOP_BUILD)/synth \
	  REPORTS=$(TOP_BUILD)/reports SYNTH_DELAY_PS=$(TOP_SYNTH_DELAY_PS) SYNTH_PLANNED_CELLS=$(TOP_PLANNED_CELLS) \
	  yosys -c flow/scripts/synth.tcl
	@scripts/vt_share.py $@ | tee $(TOP_BUILD)/reports/synth_vt.txt

top-synth: $(TOP_BUILD)/synth/1_synth.v

# The routers' copy of the slice abstract and the obstruction list that goes with it
$(TOP_BUILD)/slice_route.stamp: $(TOP_STAND_INS) FORCE
	@mkdir -p $(TOP_BUILD)/slice_route
	@$(STAMP) $@ "$(TOOL_VERSIONS) M6" $(TOP_SLICE_LEF) flow/top/route_lef.py

$(TOP_ROUTE_LEF) $(TOP_SLICE_OBSTRUCTIONS) &: $(TOP_BUILD)/slice_route.stamp
	$(TOP_PYTHON) flow/top/route_lef.py $(TOP_SLICE_LEF) M6 $(TOP_ROUTE_LEF) $(TOP_SLICE_OBSTRUCTIONS)

# Scan flop swap, on the netlist linked with the routers' copy of the slice's abstract, by the slice flow's script
TOP_SCAN_ENV = DESIGN=steppe_tfu MACRO_LEFS="$(MACRO_LEFS) $(TOP_ROUTE_LEF)" \
	MACRO_LIBS="$(MACRO_LIBS) $(TOP_SLICE_LIB)" SCAN_KEEP_SYNCHRONIZERS=$(TOP_SCAN_KEEP_SYNCHRONIZERS)

$(TOP_BUILD)/0_scan.stamp: $(TOP_NETLIST) $(TOP_ROUTE_LEF) FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(SCAN_ENABLE_PORT) $(TOP_SCAN_KEEP_SYNCHRONIZERS) $(CELL_LEFS) $(MACRO_LEFS)" $< \
	  $(TOP_ROUTE_LEF) $(TOP_SLICE_LIB) flow/scripts/scan_swap.py $(OPENDB_INPUTS)

$(TOP_BUILD)/0_scan.odb: $(TOP_BUILD)/0_scan.stamp
	@$(RUN) top_scan $(TOP_BUILD)/logs/0_scan.log env $(TOP_SCAN_ENV) \
	  $(OPENDB_PYTHON) flow/scripts/scan_swap.py $(TOP_NETLIST) $@

top-scan: $(TOP_BUILD)/0_scan.odb

# Floorplan, power grid and pins
TOP_FLOORPLAN_SETTINGS = $(TOP_SPINE) $(TOP_NORMALIZER_WIDTH) $(TOP_AHB_HEIGHT) \
	$(TOP_CHANNEL_LIMIT) $(TOP_TAP_DISTANCE) $(TOP_SLICE_HALO) $(TOP_NOTCH_STRIP)

$(TOP_BUILD)/1_floorplan.stamp: $(TOP_BUILD)/0_scan.odb $(TOP_SLICE_OBSTRUCTIONS) FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(TOP_FLOORPLAN_SETTINGS)" $< $(TOP_SLICE_OBSTRUCTIONS) flow/top/floorplan.tcl

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.stamp
	@$(RUN) top_floorplan $(TOP_BUILD)/logs/1_floorplan.log env $(TOP_ENV) $(TOP_OPENROAD) flow/top/floorplan.tcl

$(TOP_BUILD)/2_pdn.stamp: $(TOP_BUILD)/1_floorplan.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(TOP_BUMP_PITCH) $(TOP_BUMP_ORIGIN) $(TOP_SLICE_HALO)" $< flow/top/pdn.tcl

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_pdn.stamp
	@$(RUN) top_pdn $(TOP_BUILD)/logs/2_pdn.log env $(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl

$(TOP_BUILD)/3_pins.stamp: $(TOP_BUILD)/2_pdn.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS)" $< flow/top/pins.py

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/3_pins.stamp
	@$(RUN) top_pins $(TOP_BUILD)/logs/3_pins.log env $(TOP_ENV) $(TOP_ODB_PYTHON) flow/top/pins.py

top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-pins: $(TOP_BUILD)/3_pins.odb

# Bump feed points, for signoff and the early IR analysis
$(TOP_BUILD)/sources.stamp: $(TOP_BUILD)/2_pdn.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(TOP_BUMP_PITCH) $(TOP_BUMP_PAD) $(TOP_BUMP_ORIGIN) $(TOP_SOURCES)" $< \
	  flow/top/sources.py

$(TOP_BUILD)/sources.txt: $(TOP_BUILD)/sources.stamp
	@$(RUN) top_sources $(TOP_BUILD)/logs/sources.log env $(TOP_ENV) $(TOP_ODB_PYTHON) flow/top/sources.py

top-sources: $(TOP_BUILD)/sources.txt

# The GUI, offscreen, only dumps the drop maps
$(TOP_IR)/ir_early.odb: flow/top/ir_early.tcl $(TOP_BUILD)/3_pins.odb $(TOP_BUILD)/sources.txt
	@$(RUN) $(notdir $(TOP_IR)) $(TOP_BUILD)/logs/$(notdir $(TOP_IR)).log env $(TOP_ENV) \
	  $(TOP_OPENROAD) -gui flow/top/ir_early.tcl

$(TOP_IR)/map.png: flow/top/ir_map.py $(TOP_IR)/ir_early.odb
	$(TOP_KLAYOUT_PYTHON) flow/top/ir_map.py $(TOP_IR) $@

top-ir-early: $(TOP_IR)/map.png

# Timing-driven global placement with the slices fixed
$(TOP_BUILD)/4_1_global.stamp: $(TOP_BUILD)/3_pins.odb FORCE | $(TOP_BUILD)/reports
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(TOP_PLACE_DENSITY) $(TOP_PLACE_PAD) $(DONT_USE) $(TOP_SIGNAL_LAYERS) \
	  $(TOP_CLOCK_LAYERS) $(MACRO_LIBS)" $< $(TOP_SLICE_LIB) $(TOP_SDC) flow/top/global_place.tcl \
	  flow/top/rows.tcl flow/scripts/constraints.tcl $(TCL_INPUTS)

$(TOP_BUILD)/4_1_global.odb: $(TOP_BUILD)/4_1_global.stamp
	@$(RUN) top_global_place $(TOP_BUILD)/logs/4_1_global.log env STAGE_INPUT=$(TOP_BUILD)/3_pins.odb \
	  STAGE_OUTPUT=$@ $(TOP_STAGE_ENV) $(OPENROAD) flow/top/global_place.tcl

# Scan chains of the top, stitched by location by the slice flow's script, with the list of their flops
TOP_SCAN_SETTINGS = $(TOP_SCAN_SLICE_CHAINS) $(TOP_SCAN_FIRST_CHAIN) $(TOP_SCAN_CORE_CHAINS) $(TOP_SCAN_CORE_EDGE) \
	$(TOP_SCAN_PIN_LAYERS) $(TOP_SCAN_FABRIC_CHAIN) $(TOP_SCAN_FABRIC_EDGE) $(TOP_SCAN_CHAIN_MAX) $(TOP_SCAN_BAND) \
	$(TOP_SCAN_BUFFER) $(TOP_SCAN_BUFFER_PLACEMENT)
TOP_SCAN_STITCH_ENV = CLOCK_PORT=clk SCAN_BLOCK=tfu_slice SCAN_BLOCK_CHAINS=$(TOP_SCAN_SLICE_CHAINS) \
	SCAN_FIRST_CHAIN=$(TOP_SCAN_FIRST_CHAIN) SCAN_CHAINS=$(TOP_SCAN_CORE_CHAINS) SCAN_PORT_EDGE=$(TOP_SCAN_CORE_EDGE) \
	SCAN_PIN_LAYERS="$(TOP_SCAN_PIN_LAYERS)" SCAN_FABRIC_CLOCK=hclk SCAN_FABRIC_CHAIN=$(TOP_SCAN_FABRIC_CHAIN) \
	SCAN_FABRIC_EDGE=$(TOP_SCAN_FABRIC_EDGE) SCAN_CHAIN_MAX=$(TOP_SCAN_CHAIN_MAX) SCAN_BAND=$(TOP_SCAN_BAND) \
	SCAN_BUFFER=$(TOP_SCAN_BUFFER) SCAN_BUFFER_PLACEMENT=$(TOP_SCAN_BUFFER_PLACEMENT)

$(TOP_BUILD)/4_2_scan.stamp: $(TOP_BUILD)/4_1_global.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(TOP_SCAN_SETTINGS)" $< flow/scripts/scan_stitch.py $(OPENDB_INPUTS)

$(TOP_BUILD)/4_2_scan.odb: $(TOP_BUILD)/4_2_scan.stamp
	@$(RUN) top_scan_stitch $(TOP_BUILD)/logs/4_2_scan.log env $(TOP_SCAN_STITCH_ENV) \
	  $(OPENDB_PYTHON) flow/scripts/scan_stitch.py $(TOP_BUILD)/4_1_global.odb $@ $(TOP_BUILD)/reports/scan_chains.csv

# Repair and detailed placement with the SS report, keeping the blockages over the slices
$(TOP_BUILD)/4_place.stamp: $(TOP_BUILD)/4_2_scan.odb FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(DONT_USE) $(SETUP_GOAL_PS) $(MACRO_LIBS)" $< $(TOP_SLICE_LIB) $(TOP_SDC) \
	  flow/top/detail_place.tcl flow/top/rows.tcl flow/top/path_wires.tcl flow/scripts/report_paths.tcl \
	  flow/scripts/constraints.tcl $(TCL_INPUTS)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.stamp
	@$(RUN) top_detail_place $(TOP_BUILD)/logs/4_3_place.log env STAGE_INPUT=$(TOP_BUILD)/4_2_scan.odb \
	  STAGE_OUTPUT=$@ $(TOP_STAGE_ENV) $(OPENROAD) flow/top/detail_place.tcl
	@scripts/vt_share.py $@ | tee $(TOP_BUILD)/reports/place_vt.txt

top-place-global: $(TOP_BUILD)/4_1_global.odb
top-scan-stitch: $(TOP_BUILD)/4_2_scan.odb
top-place: $(TOP_BUILD)/4_place.odb

# Sign-off's early checks on the placed top
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/steppe_tfu.toml --early $< -j $(TOP_THREADS) --out build/signoff/top_early

top-clean:
	rm -rf $(TOP_BUILD)
