# Timing report at one corner
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report_paths.tcl
set corner $::env(STAGE_CORNERS)
set prefix $::env(STAGE_REPORTS)/$::env(REPORT_NAME)_$corner

# Estimate or extract parasitics
# One corner a session, as sign-off times it: with several loaded, some of the fast corner's arcs take the
# slow corner's values. Extracted wires are read back from SPEF, since timing straight after extraction read
# FF hold 24 ps worse than the same wires read from their SPEF (route-04's database).
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${prefix}.spef
  read_spef ${prefix}.spef
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]

# Write paths, electrical checks and the tree
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
report_clock_skew > ${prefix}_skew.txt
report_worst_paths ${prefix}_worst_paths.txt 20

# Summarize
set lines {}
foreach side {max min} name {setup hold} {
  lappend lines [format "%s_wns_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  lappend lines [format "%s_tns_ps %.1f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  lappend lines [format "%s_violators %d" $name [sta::endpoint_violation_count $side]]
}
set summary [open ${prefix}_summary.txt w]
puts $summary [join $lines "\n"]
close $summary
foreach line $lines {
  puts "report_timing: $::env(REPORT_NAME) $corner $line"
}
