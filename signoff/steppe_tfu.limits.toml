# Steppe-TFU top level: the specification's targets.
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top level's own estimate of 16,000 cells

[limits]
ir_drop_pct = 1.9                  # 3% at 1.25x the power-virus power is 2.4%; the slice level takes 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943               # longest bound on a clk/hclk crossing or an asynchronous input

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz fabric clock, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

# scan shift mode: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained 16x16 workload: eight quads every 256 cycles
[[goal]]
figure = "bench_cycles_per_8_quads"
max = 256

# outline at RTL freeze: the L's bounding box, as the die area figure measures it. Eight slices of about
# 123.5 um square at the partitions' 53% utilization, channels of at most 12 um, the spine, the normalizer
# region and the AHB strip make about 708 x 587 um; the bound leaves 3.5% for the fill entry.
[[goal]]
figure = "die_area_um2"
max = 430000
