# Flat IR drop, IR maps and activity pictures

# Sign-off runs of each level, as make signoff writes them
POWER_SLICE_RUN ?= build/signoff/tfu_slice
POWER_TOP_RUN ?= build/signoff/steppe_tfu

# Bump feed points in a TOML file with [power.sources]; empty takes the top configuration's
POWER_SOURCES ?=
POWER_BUILD ?= build/power_flat
POWER_THREADS ?= 4

# The pictures need the klayout module
POWER_PYTHON ?= $(PYTHON_EXE)

# Each map's limit in its title, in mV of the 0.70 V supply: the specification's IR budget gives the slice 0.5%
# and the top 1.9% at the virus power, and the flat block 3% at 1.25 times it
POWER_LIMIT_SLICE_MV := 3.5
POWER_LIMIT_TOP_MV := 13.3
POWER_LIMIT_FLAT_MV := 21.0

POWER_FLAT = $(POWER_BUILD)/flat
POWER_MAPS = $(POWER_BUILD)/maps
POWER_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: flat-ir ir-maps activity-map test-flat-ir

# Flat static drop of both rails at 1.25 times the workload's power, fed at the bumps only
flat-ir:
	@mkdir -p $(POWER_FLAT)
	@env $(POWER_ENV) scripts/flat_ir/flat_ir.py --top-run $(POWER_TOP_RUN) --slice-run $(POWER_SLICE_RUN) \
	  $(if $(POWER_SOURCES),--sources $(POWER_SOURCES)) --work $(POWER_FLAT) --threads $(POWER_THREADS) \
	  | tee $(POWER_BUILD)/flat_ir.txt

# Each rail's drop: the slice alone and the top alone from their runs, and the flat analysis
ir-maps:
	@mkdir -p $(POWER_MAPS)
	@status=0; \
	for net in VDD VSS; do \
	  $(POWER_PYTHON) scripts/flat_ir/ir_map.py --net $$net --voltage $(POWER_SLICE_RUN)/ir/$$net.voltage.csv \
	    --def $(POWER_SLICE_RUN)/layout/final.def --out $(POWER_MAPS)/slice_$$net.png \
	    --title "$$net drop, slice alone, run $(notdir $(POWER_SLICE_RUN)), limit $(POWER_LIMIT_SLICE_MV) mV" || status=1; \
	  $(POWER_PYTHON) scripts/flat_ir/ir_map.py --net $$net --voltage $(POWER_TOP_RUN)/ir/$$net.voltage.csv \
	    --def $(POWER_TOP_RUN)/layout/final.def --block-def $(POWER_SLICE_RUN)/layout/final.def \
	    --out $(POWER_MAPS)/top_$$net.png --title "$$net drop, top alone, run $(notdir $(POWER_TOP_RUN)), limit $(POWER_LIMIT_TOP_MV) mV" || status=1; \
	  $(POWER_PYTHON) scripts/flat_ir/ir_map.py --net $$net --voltage $(POWER_FLAT)/$$net.voltage.csv \
	    --outline $(POWER_FLAT)/outline.txt --out $(POWER_MAPS)/flat_$$net.png \
	    --title "$$net drop, flat at 1.25 x runs $(notdir $(POWER_SLICE_RUN)) and $(notdir $(POWER_TOP_RUN)), limit $(POWER_LIMIT_FLAT_MV) mV" || status=1; \
	done; \
	exit $$status

# Power density over the L and the slice, and the slice's toggle rate, from the flat analysis's cells
activity-map:
	@mkdir -p $(POWER_MAPS)
	@$(POWER_PYTHON) scripts/flat_ir/activity_map.py --flat $(POWER_FLAT) \
	  --slice-activity $(POWER_SLICE_RUN)/activity/activity.tcl --out $(POWER_MAPS) \
	  --title "run $(notdir $(POWER_SLICE_RUN))"

# The check on a small two-level design, good and damaged
test-flat-ir:
	@python3 -m pytest -q tests/test_flat_ir.py
