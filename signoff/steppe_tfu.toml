# Steppe-TFU top level: sign-off configuration
include = ["signoff/steppe_tfu.limits.toml", "signoff/steppe_tfu.sources.toml"]
design = "designs/steppe_tfu.json"

# The hardened slice's views, as the slice flow writes them
[vars]
slice_views = "build/slice/views"

# Modes
# One SDC serves both; signoff sets SIGNOFF_MODE, and shift mode holds scan_en and test_mode at 1.
[[mode]]
name = "func"
sdc = ["flow/constraints/steppe_tfu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/steppe_tfu.sdc"]

# Ports beyond the specification's budgets
# Clocks, resets and test controls are driven like every other input. hresetn is timed as an AHB input, since
# its release is synchronous to hclk. Functional use leaves the scan ports idle, and shift mode gives every
# port 40% of its period, as it does the scan ports.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.125]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.377]
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Power-virus workload
# Power and IR drop are judged on the virus run, between the times that it prints once every slice runs 31x31
# kernels with the fill port at its highest sustained rate.
[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# Hardened slice, placed eight times
[[macro]]
name = "tfu_slice"
lef = "$slice_views/tfu_slice.lef"
gds = "$slice_views/tfu_slice.gds"
lib = { slow = "$slice_views/tfu_slice_slow.lib", typical = "$slice_views/tfu_slice_typical.lib", fast = "$slice_views/tfu_slice_fast.lib" }

# Memories inside the slice, read from the kit, with the project's own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Resets
# rst_n is asynchronous and reaches only the reset synchronizers of both domains. hresetn is timed as an AHB
# input in its own domain and enters the core domain through a reset synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer's output inactive while shifting, so the resets reach no flop"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through two-flop synchronizers on clk and hclk"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset.second_stage"]
to = ["u_fabric_reset_clk.*"]
modes = ["func"]
reason = "fabric reset into the core domain from its hclk synchronizer, released through a two-flop synchronizer on clk"

# Requests and acknowledges between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["khold_request", "u_weight_cdc.request", "u_bist_ctrl.request", "u_status_cdc.ack"]
reason = "kernel hold, weight write and BIST start requests and the zero-sum acknowledge, each one level held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_hold_cdc.ack", "u_weight_cdc.ack", "u_bist_ctrl.ack", "u_status_cdc.request", "idle_clk"]
reason = "kernel hold, weight write and BIST acknowledges, the zero-sum request and the idle level, each one level"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_weight_cdc.held_addr", "u_weight_cdc.held_data"]
reason = "weight word held on hclk until acknowledged; the core takes it with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.held_fail"]
reason = "BIST fail word held on clk from the end of the test; the register file takes it with the synchronized acknowledge"

# Scan
# The RTL carries the scan ports with the top's own scan_out tied low; the flow swaps in scan flops and stitches
# the top's chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enable and the top's chains are added by the flow after synthesis"

[files]
synth = "build/top/synth/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"
