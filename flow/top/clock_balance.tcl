# Top clock balance on the global routes
# The tree stage hangs its sinks by clock wires estimated as M5, while the router takes the leaves on M2 and M3
# at twice M5's resistance and the trunk on M6 and M7 at about 60% of it. On extracted wires the top's registers
# of an earlier tree landed up to 154 ps after the slices' registers (run checks-03), so the sinks are hung
# again here, on the global routes' own layers. The stage loads the slow corner alone, as the tree stage does:
# with two corners loaded, a pin's early arrival is the fast corner's.
source $::env(FLOW_SCRIPTS)/load.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]
source [file dirname [info script]]/rows.tcl
source [file dirname [info script]]/clock_groups.tcl

# Read the routes, then the constraints
# The port budgets take their reference pin from the clock arrivals at the time the constraints are read.
source [file dirname [info script]]/route_resources.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Find the slices and their latency
set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set slice_latency [slice_latency $::env(SLICE_SLOW_LIB)]

# Legalize the moved and added cells
proc legalize {} {
  lassign [move_stranded_cells nearest] count mean
  puts [format "clock_balance: moved %d cells from blocked ground, %.1f um on average" $count $mean]
  detailed_placement
}

# Hang the sinks on their lines again in rounds, each measured on the routes of the round before
# A sink moves between buffers of its own region's line, which stand side by side, so only its own short wire
# is routed again. The pads of the earlier tree are not put in: after sinks had been moved here, inserting a pad
# stopped the stage (EST-0104), and the lines already reach each group. Line buffers that no sink uses any more
# are left in place.
set line_master [$db findMaster $::env(CLOCK_LINE_BUFFER)]
set lines [region_lines]
detailed_placement
foreach round {1 2 3 4} {
  report_balance clock_balance "hang round $round"
  global_route -start_incremental
  lassign [hang_by_arrival $lines] target moved lines
  legalize
  global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/congestion_hang_$round.rpt
  estimate_parasitics -global_routing
  puts [format "clock_balance: hang round %d, target %.1f ps, %d sinks hung again" $round $target $moved]
  if {!$moved} break
}

# Check the placement and report
utl::teeStringBegin
check_placement -verbose
set placement_log [string trim [utl::teeStringEnd]]
if {$placement_log ne ""} {
  error "clock_balance: check_placement found illegal cells"
}
lassign [report_balance clock_balance "balanced"] groups slice_mean

# Count the register clock pins over the specification's 60 ps of clock slew, here at SS
set slews [lmap pin [all_registers -clock $::env(CLOCK_PORT) -edge_triggered -clock_pins] {
  get_property $pin slew_max_rise
}]
set over [llength [lmap slew $slews { expr {$slew > 60.0 ? 1 : [continue]} }]]
puts [format "clock_balance: clock slew at SS up to %.1f ps, %d of %d register clock pins over 60 ps" \
  [tcl::mathfunc::max {*}$slews] $over [llength $slews]]
set file [open $::env(STAGE_REPORTS)/clock_balance.txt w]
puts $file [format "slice_mean_ps %.1f\ntarget_ps %.1f" $slice_mean $target]
dict for {group mean} [group_means $groups] {
  puts $file [format "group %s registers %d mean %.1f" [expr {$group eq "port" ? "port" : [get_full_name [sta_pin $group]]}] \
    [llength [dict get $groups $group]] $mean]
}
dict for {slice time} [slice_arrivals] {
  puts $file [format "slice %s pin %.1f with latency %.1f" [$slice getName] $time [expr {$time + $slice_latency}]]
}
close $file
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(STAGE_OUTPUT)
puts "clock_balance: wrote $::env(STAGE_OUTPUT)"
