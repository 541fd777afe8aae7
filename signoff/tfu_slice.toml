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

# Memories, read from the kit, with the project's own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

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
