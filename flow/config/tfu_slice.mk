# Filter slice settings, by stage

# Design
DESIGN := tfu_slice
SLICE_RTL ?= rtl/common/*.sv rtl/slice/*.sv
SLICE_SDC := flow/constraints/tfu_slice.sdc

# Synthesis
# ABC's delay target is the 943 ps period less 30 ps of uncertainty, about 80 ps of flop clock-to-output and
# setup at SS, and a sixth of the rest for wires, derates and placement.
SYNTH_DELAY_PS := 700
SYNTH_LIBS := $(SS_LIBS)
SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_PLANNED_CELLS := 24000

# Scan swap
# The slice has no clock crossing, so every flop gets scan.
SCAN_ENABLE_PORT := scan_en
SCAN_KEEP_SYNCHRONIZERS := 0

# Floorplan
# Utilization counts cells, taps and memories over the routed slice's core, as the specification does. From
# the floorplan to the routed database of run signoff-02 the cells grew from 3,575 to 4,210 um2 with the tree,
# repair, hold buffers and taps, so the outline is sized for 1.18 times the floorplan's cells.
CORE_UTILIZATION := 0.53
CELL_GROWTH := 1.18
CORE_MARGIN := 1.08
BANK_MASTER := fakeram7_128x64
WEIGHT_MASTER := fakeram_256x64
# Rows stop 1.08 um short of each memory, which leaves the router room to reach the M4 pins.
MACRO_HALO := 1.08
# A 5 um band in front of each memory's pins is kept half empty for hold buffers. Half of 5 x 21.6 um is
# 54 um2 a bank, twice the 27 um2 that five BUFx2 on each of its 73 inputs take.
HOLD_BAND := 5.0
HOLD_BAND_DENSITY := 0.5
PIN_LAYERS := M3 M5
PIN_STEP := 0.144
# Buses run in the spine's order from left to right, each bit ascending. The clock enters at the centre.
PIN_ORDER := out_done out_pop out_wsum out_pixel \
  fill_valid fill_credit fill_data \
  wgt_valid wgt_addr wgt_data \
  cmd_valid cmd_ksize cmd_mode cmd_wbase \
  rst_n scan_en scan_in scan_out bist_start bist_busy bist_fail
PIN_CENTRE := clk
TAP_DISTANCE := 25
# Every signal port gets a BUFx2 in the flow, and the outline counts them.
PORT_BUFFER := BUFx2_ASAP7_75t_R

# Power grid
# Straps over the multiply lanes are twice as dense as elsewhere.
PDN_M5_PITCH := 5.4
PDN_M6_PITCH := 5.4
PDN_LANE_DENSITY := 2

# Placement
# The goal is the specification's placed slow-corner slack, within 5% of the period.
PLACE_DENSITY := 0.62
PLACE_PAD := 1
SETUP_GOAL_PS := -47

# Routing layers, from global placement on
# The specification gives the partition M1 to M6. Signals route on M2 to M6 over the cells' M1 pins, and the
# clock on M4 to M6, where the tree's wires are estimated.
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6

# Scan chains, stitched after global placement
# Six chains of the specification's at most 1,000 flops, each ordered in bands of four rows and starting and
# ending at the pin edge. Each input port gets a buffer at its pin, below the core's top edge, and each output
# keeps the port buffer of global placement.
SCAN_FIRST_CHAIN := 0
SCAN_CHAINS := 6
SCAN_CHAIN_MAX := 1000
SCAN_BAND := 2.16
SCAN_PORT_EDGE := top
SCAN_BUFFER := $(PORT_BUFFER)
SCAN_BUFFER_PLACEMENT := top_edge
CLOCK_PORT := clk

# Clock tree
# LVT buffers, the flops' own flavour. Clock wires are estimated on M5 (19 ohm/um) and not at the kit's
# 51 ohm/um, which is that of the lowest layers.
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_LEAF_BUFFER := BUFx4_ASAP7_75t_L
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 25
CLOCK_WIRE_LAYER := M5
MEMORY_CLOCK_PIN := clk
CLOCK_GATES := 18

# Timing repair after the tree, setup at SS and hold at SS and FF
# The hold margin covers the gap between placement estimates and extraction and the 4 to 6 ps by which hold
# inside a block reads worse in flat timing. The memories' own 50 ps of hold is in their Liberty.
REPAIR_CORNERS := slow fast
SETUP_MARGIN_PS := 10
HOLD_MARGIN_PS := 10

# Fanout of the repair after the tree
# The reset and scan enable reach every flop. With the kit's own limits, repair_design drove 69 scan enable
# pins from one BUFx10 across the pin edge, and the slew at the far end cost 32 ps at global route (run
# route-02). Placement keeps the kit's limits, since a repair without timing repair after it lost 200 ps
# there (run route-03).
REPAIR_MAX_FANOUT := 24

# Slew margin of the repair on the global routes, in percent of the limit
# The detailed route's wires are slower than the global route's estimate. One bank data net, 160 um from its
# driver, read 314 ps on the global routes and 356 ps once routed, against 320 ps (signoff-10). At 20% the repair
# takes up the 14 pins that the global routes put above 256 ps.
SLEW_MARGIN_PCT := 20

# Routing
ROUTE_ADJUSTMENT := 0.25
ROUTE_ITERATIONS := 64

# Fill
# Fillers only, since they carry nothing but the rails and go in after routing. Each flavour has its own, so
# that a gap takes the implant of the cells beside it.
FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# GDS pictures
# The whole slice 640 pixels wide, and a detail of the multiply lanes above the weight memory, centred at these
# fractions of the slice's width and height
PICTURE_WIDTH := 640
PICTURE_DETAIL := 0.5 0.45

# Views
# The top reads the slice's abstract and one timing view a corner. They come from the routed database
# (final), or with VIEW_SOURCE = 5_place from the placed one with ideal clocks, as a placement-stage view.
VIEW_SOURCE ?= final
VIEW_CORNERS := slow typical fast
# Each data input is characterized at this slew for setup and at an ideal edge for hold, and carries it as its
# max_transition, so that the top's repair and sign-off keep its nets within what the view covers.
VIEW_INPUT_SLEW_PS := 100
# The abstract is checked for signal pins on the pin layers and supply pins on the M6 straps alone.
ABSTRACT_SIGNAL_LAYERS := $(PIN_LAYERS)
ABSTRACT_SUPPLY_LAYERS := M6

export DESIGN SLICE_SDC SYNTH_DELAY_PS SYNTH_FLOP_LIB SYNTH_PLANNED_CELLS SCAN_ENABLE_PORT SCAN_KEEP_SYNCHRONIZERS
export CORE_UTILIZATION CELL_GROWTH CORE_MARGIN BANK_MASTER WEIGHT_MASTER MACRO_HALO HOLD_BAND HOLD_BAND_DENSITY
export PIN_LAYERS PIN_STEP PIN_ORDER PIN_CENTRE TAP_DISTANCE PORT_BUFFER PDN_M5_PITCH PDN_M6_PITCH PDN_LANE_DENSITY
export PLACE_DENSITY PLACE_PAD SETUP_GOAL_PS SCAN_FIRST_CHAIN SCAN_CHAINS SCAN_CHAIN_MAX SCAN_BAND SCAN_PORT_EDGE
export SCAN_BUFFER SCAN_BUFFER_PLACEMENT CLOCK_PORT
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_WIRE_LAYER
export MEMORY_CLOCK_PIN CLOCK_GATES SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_MAX_FANOUT SLEW_MARGIN_PCT SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT
export ROUTE_ITERATIONS FILL_CELLS VIEW_SOURCE
