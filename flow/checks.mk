# Checks across the levels

# Inputs
# The sign-off runs that make signoff writes for each level, and the slice's timing views that the top's run
# reads. FLAT_TIMING_ARGS and CLOCK_SKEW_ARGS pass further options, for example a top that has no run yet:
# --top-database build/top/4_place.odb --no-top-parasitics (such a run always fails).
FLAT_SLICE_RUN ?= build/signoff/tfu_slice
FLAT_TOP_RUN ?= build/signoff/steppe_tfu
FLAT_SLICE_VIEWS ?= build/slice/views
FLAT_TIMING_ARGS ?=
CLOCK_SKEW_ARGS ?=

.PHONY: flat-timing clock-skew

# Flat timing: every slice placement as a netlist, both modes, SS and FF
flat-timing:
	@scripts/flat_timing.py --slice-run $(FLAT_SLICE_RUN) --top-run $(FLAT_TOP_RUN) \
	  --work build/checks_flat/flat_timing $(FLAT_TIMING_ARGS)

# Clock insertion delay, slew and skew across the slice's edge: each level alone and flat, SS, TT and FF
clock-skew:
	@scripts/clock_skew.py --slice-run $(FLAT_SLICE_RUN) --top-run $(FLAT_TOP_RUN) \
	  --slice-views $(FLAT_SLICE_VIEWS) --work build/checks_flat/clock_skew $(CLOCK_SKEW_ARGS)
