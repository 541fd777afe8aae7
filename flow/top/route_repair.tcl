# Top timing repair on the global routes
# Setup and electrical repair after the clock balance, with SS and FF loaded. Each repair buffer is moved to the
# nearest row before legalization, and the changed nets are routed again.
source $::env(FLOW_SCRIPTS)/load.tcl
set_dont_use $::env(DONT_USE)
set reports $::env(STAGE_REPORTS)
source [file dirname [info script]]/rows.tcl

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
report_tns

# Repair on the routed estimate
# A run that routes with overflow left can turn repair off (GRT_REPAIR 0): the incremental route after repair
# then repeats the rounds against overflow.
if {$::env(GRT_REPAIR)} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
  global_route -start_incremental
  detailed_placement
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) -verbose

  # Hold is left to the tree stage's repair and to the routed wires. Here every pass of hold repair routes its
  # changed nets again, about 30 s a pass at 58,000 cells, and a pass mended one or two of the 4,226 failing
  # endpoints (top-route-11's routes after the clock balance).
  lassign [move_stranded_cells nearest] count mean
  puts [format "route_repair: moved %d cells from blocked ground, %.1f um on average" $count $mean]
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
  utl::teeStringBegin
  check_placement -verbose
  set placement_log [string trim [utl::teeStringEnd]]
  if {$placement_log ne ""} {
    error "route_repair: check_placement found illegal cells"
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
} else {
  puts "route_repair: repair is off in this run"
}

# Report
utl::teeFileBegin $reports/global_route_area.txt
report_design_area
utl::teeFileEnd

write_db $::env(STAGE_OUTPUT)
puts "route_repair: wrote $::env(STAGE_OUTPUT)"
