# Slice timing view
source $::env(FLOW_SCRIPTS)/load.tcl

# Refuse several corners
# With more than one loaded, every view gets the slow corner's clock-to-output and hides hold at the top.
set corner $::env(STAGE_CORNERS)
if {[llength $corner] != 1} {
  error "views: a timing view needs one corner a session, not $corner"
}

# Estimate or extract parasitics
# The placed database gives a view with ideal clocks, the routed one a view with its own tree and wires.
# Parasitics come before the constraints, so that the port budgets count from the right clock arrival.
set routed [expr {$::env(VIEW_SOURCE) ne "5_place"}]
if {$routed} {
  set ::clock_tree_built 1
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(STAGE_REPORTS)/views_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Read the constraints without port drivers
source $::env(FLOW_SCRIPTS)/constraints.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
}

# Report the corner's slack
report_worst_slack -max
report_worst_slack -min

# Write the hand-off netlist, constraints and parasitics once, from the slow corner's session
# Fillers and taps carry no logic and are left out of the netlist.
set views [file dirname $::env(STAGE_OUTPUT)]
if {$routed && $corner eq "slow"} {
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/$::env(DESIGN).v
  write_sdc $views/$::env(DESIGN).sdc
  file copy -force $spef $views/$::env(DESIGN).spef
  puts "views: wrote $views/$::env(DESIGN).v, .sdc and .spef"
}

# Characterize the data inputs at the slew that the view allows
# Written with ideal input edges, the view let the top leave its long nets to the slices unbuffered: on the
# third placement of top-route-20, 2,082 of 4,888 slice input pins saw more than 320 ps, up to 1.36 ns on a fill
# bit that one leg register sends to three slices, and flat timing found a slice's fill path 115.8 ps worse than
# the top had timed it against the view (checks-04). Setup arcs now take the limit and hold arcs an ideal edge,
# and each data input carries the limit as its max_transition below.
set input_slew $::env(VIEW_INPUT_SLEW_PS)
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $input_slew $data_inputs
set_input_transition -min 0 $data_inputs

# Write the model
# write_timing_model adds the clock's source latency to every arc, and the top brings its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(STAGE_OUTPUT)

# Give a placed view no clock insertion
# The placed database has no tree, and write_timing_model times the unbuffered clock net as a clock tree
# path of over 3 ns, which the top's tree builder would take as the slice's insertion delay.
if {!$routed} {
  set file [open $::env(STAGE_OUTPUT)]
  set text [read $file]
  close $file
  set pattern {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+}
  if {[regsub -all $pattern $text {\10.0\20.0} text] != 2} {
    error "views: the placed view has no clock tree paths to clear"
  }
  set file [open $::env(STAGE_OUTPUT) w]
  puts -nonewline $file $text
  close $file
  puts "views: the placed view's clock tree paths set to 0, as with ideal clocks"
}

# Give each data input the limit as its max_transition
# The clock input keeps none: its slew is the top's clock tree's, held by the clock slew limit.
set file [open $::env(STAGE_OUTPUT)]
set text [read $file]
close $file
set limited [regsub -all {(\n(\s*)direction : input;)(?!\s*clock : true;)} $text \
  "\\1\n\\2max_transition : $input_slew;" text]
set file [open $::env(STAGE_OUTPUT) w]
puts -nonewline $file $text
close $file
puts "views: $limited input pins and buses limited to $input_slew ps"
puts "views: wrote the $corner view from $::env(VIEW_SOURCE) to $::env(STAGE_OUTPUT)"
