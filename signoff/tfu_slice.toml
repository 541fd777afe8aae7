# Filter slice partition: sign-off configuration
include = "signoff/tfu_slice.limits.toml"
design = "designs/tfu_slice.json"

# Modes
# One SDC serves both; signoff sets SIGNOFF_MODE, and shift mode holds scan_en at 1.
[[mode]]
name = "func"
sdc = ["flow/constraints/tfu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tfu_slice.sdc"]

# Port budgets
# Derived in the specification, section "Slice port budgets": in functional mode half the period lies
# outside the slice, since the top's spine flops sit next to the pin edge and every slice port is
# registered at that edge. Scan shift allows 40% of its 10 ns period outside, as the top's scan ports do.
# The clock enters from a BUFx2 in the spine as well
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Memories: the kit's abstracts, the project's own simulation models, and a copy of the kit's Liberty that
# make memory-power writes
# The kit's view charges the clock pin on every edge, whether the memory is enabled or not. The copy charges the
# specification's access energy on enabled rising edges alone and has no leakage, so that the idle figure under
# [power] is added once. Its timing is the kit's, and the one view serves every corner, as the kit's does.
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]
[macro.lib]
slow = "build/memory_power/fakeram7_128x64.lib"
typical = "build/memory_power/fakeram7_128x64.lib"
fast = "build/memory_power/fakeram7_128x64.lib"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
[macro.lib]
slow = "build/memory_power/fakeram_256x64.lib"
typical = "build/memory_power/fakeram_256x64.lib"
fast = "build/memory_power/fakeram_256x64.lib"

# Power-virus workload
# Power and IR drop are judged on the virus run, between the times that it prints once every slice runs 31x31
# kernels with the fill port at its highest sustained rate.
[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# Scan
# The RTL carries the scan ports with scan_out tied low. The flow swaps in scan flops before the floorplan and,
# after global placement, stitches six chains by location from a buffer at each scan_in pin to the buffer
# that drove each scan_out low. Each flop inverts, since SDFH has only QN.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enable and the six chains with their input buffers are added by the flow after synthesis"

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"
