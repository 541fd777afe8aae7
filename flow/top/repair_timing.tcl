# Top timing repair after the clock tree
# The slice flow's stage legalizes at once. At the top, repair puts buffers along each wire, over a slice or the
# notch too, so each goes to the nearest row first, as in the top's placement.
source $::env(FLOW_SCRIPTS)/load.tcl
set_dont_use $::env(DONT_USE)
set reports $::env(STAGE_REPORTS)
source [file dirname [info script]]/rows.tcl

# Estimate parasitics with the tree's wires on M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Read the constraints against the built tree
# Port budgets now count from a register near the mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair slew, capacitance and fanout, then setup
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) -verbose

# Repair hold at SS and FF
# Each corner reads the slice's own timing view for that corner.
# Hold repair stops at its buffer limit (RSZ-0060) while the tree's skew at FF leaves thousands of misses, so
# the stage goes on with the buffers placed so far and the misses stay in the reports.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT) \
    -verbose} message]} {
  puts "repair_timing: hold repair stopped: $message"
}

# Legalize
lassign [move_stranded_cells nearest] count mean
puts [format "repair_timing: moved %d cells from blocked ground, %.1f um on average" $count $mean]
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement_log [string trim [utl::teeStringEnd]]
if {$placement_log ne ""} {
  error "repair_timing: check_placement found illegal cells"
}

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
utl::teeFileBegin $reports/cts_area.txt
report_design_area
utl::teeFileEnd

write_db $::env(STAGE_OUTPUT)
puts "repair_timing: wrote $::env(STAGE_OUTPUT)"
