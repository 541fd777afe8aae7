# Steppe-TFU top level: sign-off configuration
include = ["signoff/steppe_tfu.limits.toml", "signoff/steppe_tfu.sources.toml"]
design = "designs/steppe_tfu.json"

# The hardened slice's views, as the slice flow writes them, and the copy of its abstract that the top is laid
# out with, in which the slice's M6 obstruction becomes the top's own routing obstruction over each slice
# (flow/top/route_lef.py). The hand-off abstract keeps it.
[vars]
slice_views = "build/slice/views"
slice_route = "build/top/slice_route"
# The top's database and GDS; -D top_database=... top_gds=... run the checks on an earlier stage
top_database = "build/top/final.odb"
top_gds = "build/top/final.gds"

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
lef = "$slice_route/tfu_slice.lef"
gds = "$slice_views/tfu_slice.gds"
lib = { slow = "$slice_views/tfu_slice_slow.lib", typical = "$slice_views/tfu_slice_typical.lib", fast = "$slice_views/tfu_slice_fast.lib" }

# Memories inside the slice: the kit's abstracts, the project's own simulation models, and the slice's copy of
# the kit's Liberty, which carries the access energy alone (make memory-power)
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
from = ["u_fabric_reset.second_stage_reg"]
to = ["u_fabric_reset_clk.*"]
modes = ["func"]
reason = "fabric reset into the core domain from its hclk synchronizer, released through a two-flop synchronizer on clk"

# Requests and acknowledges between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["khold_request_reg", "u_weight_cdc.request_reg", "u_bist_ctrl.request_reg", "u_status_cdc.ack_reg"]
reason = "kernel hold, weight write and BIST start requests and the zero-sum acknowledge, each one level held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_hold_cdc.ack_reg", "u_weight_cdc.ack_reg", "u_bist_ctrl.ack_reg", "u_status_cdc.request_reg", "idle_clk_reg"]
reason = "kernel hold, weight write and BIST acknowledges, the zero-sum request and the idle level, each one level"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_weight_cdc.held_addr[*]_reg", "u_weight_cdc.held_data[*]_reg"]
reason = "weight word held on hclk until acknowledged; the core takes it with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.held_fail[*]_reg"]
reason = "BIST fail word held on clk from the end of the test; the register file takes it with the synchronized acknowledge"

# Inputs that the interface leaves unread
# The request word's bits 63:17 are reserved, the register file decodes address bits 7:2 alone, HTRANS bit 0 only
# tells SEQ from NONSEQ and BUSY from IDLE, and HBURST and HPROT are not read (interface, sections "Request
# port" and "Register file").
[[allow]]
what = "unread_input"
names = [
  "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]",
  "req_data[23]", "req_data[24]", "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]",
  "req_data[29]", "req_data[30]", "req_data[31]", "req_data[32]", "req_data[33]", "req_data[34]",
  "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]",
  "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]",
  "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]",
  "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]",
  "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]",
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_htrans[0]", "ahb_hburst", "ahb_hprot",
]
reason = "bits and signals that the interface defines as not read"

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
odb = "$top_database"
gds = "$top_gds"
