# Global routing
source $::env(FLOW_SCRIPTS)/load.tcl
set_dont_use $::env(DONT_USE)
set reports $::env(STAGE_REPORTS)

# Route M2 to M6, the clock on M4 to M6
# The specification gives the partition M1 to M6, and M1 holds only the cells' own pins.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# Route and report congestion
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Read the constraints against the routed estimate
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the routed estimate and route the changed nets again
# Slew is repaired to a margin below the limit, since the detailed route's wires come out slower than these
# estimates (SLEW_MARGIN_PCT).
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Repair once more on the new routes
# Repair judges the nets that it changes by their Steiner trees. Their routes and the cells that legalization
# moved cost 44 ps of setup in run route-02, so a second round repairs that.
# The timing repair resizes drivers and the new routes differ, so slew is repaired to the margin once more.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
utl::teeStringBegin
check_placement -verbose
set placement_log [string trim [utl::teeStringEnd]]
if {$placement_log ne ""} {
  error "global_route: check_placement found illegal cells"
}

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
utl::teeFileBegin $reports/global_route_area.txt
report_design_area
utl::teeFileEnd

write_db $::env(STAGE_OUTPUT)
puts "global_route: wrote $::env(STAGE_OUTPUT)"
