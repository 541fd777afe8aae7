# Top timing views and hand-off files
source $::env(FLOW_SCRIPTS)/load.tcl
set views $::env(STAGE_VIEWS)

# Refuse several corners
# With more than one loaded, every view gets the slow corner's clock-to-output and hides hold at the next level.
set corner $::env(STAGE_CORNERS)
if {[llength $corner] != 1} {
  error "views: a timing view needs one corner a session, not $corner"
}

# Read the extracted wires
read_spef $::env(STAGE_SPEF)

# Write the functional constraints without port drivers
# write_timing_model would count the clock port's driver into every arc, and the next level brings its own
# drivers, so the only set_driving_cell of the constraints is left out.
set file [open $::env(STAGE_SDC)]
set text [read $file]
close $file
set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$count != 1} {
  error "views: $::env(STAGE_SDC) has $count set_driving_cell lines, not one"
}
set sdc $::env(STAGE_REPORTS)/views_constraints_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

# Read them in the functional mode against the built tree
set ::env(SIGNOFF_MODE) func
set ::env(STAGE_SDC) $sdc
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the netlist and the constraints once, without fillers and taps
if {$::env(STAGE_HANDOFF)} {
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/$::env(DESIGN).v
  write_sdc $views/$::env(DESIGN).sdc
  puts "views: wrote $views/$::env(DESIGN).v and $views/$::env(DESIGN).sdc"
}

# Write the model
# write_timing_model adds the clock's source latency to every arc, and the next level brings its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
puts "views: wrote the $corner view to $views/$::env(DESIGN)_$corner.lib"
