# Constraints of a level in one sign-off mode, for the hand-off folder
# The level's SDC serves every mode through SIGNOFF_MODE and reads sign-off's helper for the port budgets, so the
# hand-off gets each mode resolved on the routed database, written by write_sdc. The read fails on any warning,
# as the flow's own read does; the flow's check_setup is left out, since the shift mode leaves the functional
# endpoints unconstrained by design (8,292 of them at the top), and sign-off judges each mode's coverage.
source $::env(FLOW_SCRIPTS)/load.tcl
utl::teeStringBegin
read_sdc $::env(STAGE_SDC)
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_log]
if {[llength $warnings]} {
  error "handoff_sdc: $::env(STAGE_SDC) gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]
write_sdc $::env(STAGE_OUTPUT)
puts "handoff_sdc: wrote the $::env(SIGNOFF_MODE) mode of $::env(STAGE_SDC) to $::env(STAGE_OUTPUT)"
