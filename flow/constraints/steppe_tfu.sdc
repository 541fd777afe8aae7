# Steppe-TFU top constraints
# Times in ps, loads in fF. One file serves both modes, chosen by SIGNOFF_MODE. Unset, it gives the flow's own
# mode: functional, with scan_en left free so that placement and repair also see the shift paths.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "steppe_tfu.sdc: unknown mode $mode"
}

# Core clock
# 1.06 GHz in functional mode, 100 MHz in scan shift
create_clock -name clk -period [expr {$mode eq "shift" ? 10000 : 943}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
# 400 MHz, asynchronous to clk. There are no clock groups: each crossing below keeps a bound instead.
create_clock -name hclk -period [expr {$mode eq "shift" ? 10000 : 2500}] [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
if {$mode eq "shift"} {
  # Shift mode holds every scan flop in shift, every clock gate open and both resets inactive.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  # Functional use holds scan_en and test_mode low, as the interface states for test_mode.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The flow leaves test_mode free, timed over ten core periods like scan_en below, so that its net is repaired
  # for slew and load like any other. Held low here by case analysis, the net from its input buffer to
  # the five reset gates across the L kept 570 um of unbuffered wire, and sign-off's modes, which hold it as
  # well, measured 2.74 ns of slew at its far load at SS, with 434 pins over the limit behind it in the reset
  # tree (top-route-19's sign-off run).
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memories
# The memories inside the slices have only a typical view, so wherever that view is timed its delays take 10%
# either way.
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Drivers and loads
# Every input, the clocks too, is driven by a BUFx2 outside the block.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {req_ready fill_ready fill_grant_valid fill_grant_slot*}]
set_load 8 [get_ports {res_valid res_data*}]
set_load 4 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_load 4 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers. Shift mode leaves 40% of its period
# outside the block on every port; functional budgets are the specification's.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
if {$mode eq "shift"} {
  set budget {request 4000 fill 4000 result 4000 ahb 4000 scan 4000}
} else {
  set budget {request 472 fill 377 result 472 ahb 1125 scan 377}
}

# Request port
set_input_delay {*}$outside -max [dict get $budget request] [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max [dict get $budget request] [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Fill port
set_input_delay {*}$outside -max [dict get $budget fill] [get_ports {fill_valid fill_slot* fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_slot* fill_data*}]
set_output_delay {*}$outside -max [dict get $budget fill] [get_ports {fill_ready fill_grant_valid fill_grant_slot*}]
set_output_delay {*}$outside -min 0 [get_ports {fill_ready fill_grant_valid fill_grant_slot*}]

# Result port
set_input_delay {*}$outside -max [dict get $budget result] [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max [dict get $budget result] [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# AHB-Lite port
# The interface makes hresetn's release synchronous to hclk, with the timing of an AHB input.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot*
  ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max [dict get $budget ahb] $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max [dict get $budget ahb] $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 56 shift on clk and chain 57, the register file's, on hclk. Every mode times them, so the chains
# need no exception in functional use.
for {set chain 0} {$chain < 57} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max [dict get $budget scan] [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max [dict get $budget scan] [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max [dict get $budget scan] [get_ports {scan_in[57]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[57]}]
set_output_delay {*}$fabric -max [dict get $budget scan] [get_ports {scan_out[57]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[57]}]

# Flow mode leaves scan_en free, so that the flow also repairs the shift paths. The tester changes scan_en only
# between shift cycles of the 100 MHz shift clock, so its tree, which reaches 7,346 flops and eight slices across
# the L, has ten core periods to settle. Sign-off's modes hold scan_en by case analysis and time none of its own
# paths. At one core period its paths led the flow's setup repair by 100 ps and more while the functional paths
# waited (run top-cts-04).
# test_mode is set before either clock starts and gets the same ten periods in the flow.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

  # The register file's scan flops take scan_en, and the fabric's reset synchronizers test_mode. Both are static
  # while hclk runs, so only the flow sees this.
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
}

# Core reset
# rst_n is asynchronous. It reaches only the reset synchronizers of both domains, which assert at once and
# release two edges later, so its path keeps a bound of one core period and no removal check. Its input delay
# of 0 only ties the port to clk, at the clock's own edge: referred to a register, the port's launch took the
# tree's latency, which the bound's -ignore_clock_latency does not take off (-103 ps after the tree).
set_input_delay -clock clk 0 [get_ports rst_n]
set core_reset [get_pins {u_core_reset.*_reg/RESETN u_core_reset_hclk.*_reg/RESETN}]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset
set_false_path -hold -from [get_ports rst_n] -to $core_reset

# Fabric reset into the core domain
# The clk copy of the fabric reset is cleared by the hclk synchronizer's output, a crossing into a reset
# synchronizer, so it keeps a bound of one core period and no removal check.
set fabric_reset [get_pins u_fabric_reset_clk.*_reg/RESETN]
set_max_delay 943 -ignore_clock_latency -from [get_cells u_fabric_reset.second_stage_reg] -to $fabric_reset
set_false_path -hold -from [get_cells u_fabric_reset.second_stage_reg] -to $fabric_reset

# Crossings from hclk to clk
# Kernel hold, weight write and BIST start requests, and the zero-sum acknowledge, enter two-flop
# synchronizers. A bound of one core period keeps each within the synchronizer's first cycle, and hold
# between unrelated clocks is meaningless.
set into_core [get_pins {u_hold_cdc.u_request_sync.first_stage_reg/D u_weight_cdc.u_request_sync.first_stage_reg/D
  u_bist_ctrl.u_request_sync.first_stage_reg/D u_status_cdc.u_ack_sync.first_stage_reg/D}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to $into_core
set_false_path -hold -from [get_clocks hclk] -to $into_core

set weight_word [get_cells u_weight_cdc.held_*_reg]
# The weight word is held in hclk registers until its acknowledge returns, and the core takes it only once the
# synchronized request is seen, two core edges after the word settled. The bound keeps its bits inside that.
set_max_delay 943 -ignore_clock_latency -from $weight_word -to [get_clocks clk]
set_false_path -hold -from $weight_word -to [get_clocks clk]

# Crossings from clk to hclk
# Kernel hold, weight write and BIST acknowledges, the zero-sum request and the idle level enter two-flop
# synchronizers on hclk, bounded like those above.
set into_fabric [get_pins {u_hold_cdc.u_ack_sync.first_stage_reg/D u_weight_cdc.u_ack_sync.first_stage_reg/D
  u_bist_ctrl.u_ack_sync.first_stage_reg/D u_status_cdc.u_request_sync.first_stage_reg/D
  u_status_cdc.u_idle_sync.first_stage_reg/D}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
set_false_path -hold -from [get_clocks clk] -to $into_fabric

set fail_word [get_cells u_bist_ctrl.held_fail*_reg]
# The BIST fail word is held in clk registers from the end of the test, and the register file takes it only
# with the synchronized acknowledge, two hclk edges later.
set_max_delay 943 -ignore_clock_latency -from $fail_word -to [get_clocks hclk]
set_false_path -hold -from $fail_word -to [get_clocks hclk]
