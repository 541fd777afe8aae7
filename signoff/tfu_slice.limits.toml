# Filter slice partition, placed eight times: the specification's targets.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the partition's own estimate of 24,000 cells

[limits]
ir_drop_pct = 0.5                  # 3% at 1.25x the power-virus power is 2.4%; the top level takes 1.9

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

# scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# idle memory power from the specification; the access energy is carried by the memories' Liberty
[power]
macro_mw.fakeram7_128x64 = 0.15
macro_mw.fakeram_256x64 = 0.2

# outline at RTL freeze: 7,801 um2 of routed cells, taps and memories at the specification's 53% utilization
# need a 121.3 um square core, about 123.5 um square with the margins (15,250 um2); the bound leaves 2%
[[goal]]
figure = "die_area_um2"
max = 15600
