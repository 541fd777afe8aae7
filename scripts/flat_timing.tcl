# Flat timing session

source [file join [file dirname [info script]] flat_load.tcl]
set paths $::env(FLAT_PATHS)

# Slack in ps, or none where no path was found
proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return none
  }
  format %.3f [expr {$seconds * 1e12}]
}

# Leaf cells of a placement
proc inner_cells {instance} {
  set found {}
  foreach cell [get_cells -quiet "[pattern [get_full_name $instance]]/*"] {
    if {[get_property $cell is_hierarchical]} {
      lappend found {*}[inner_cells $cell]
    } else {
      lappend found $cell
    }
  }
  return $found
}

# Report setup and hold over every endpoint
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  figure $check [picoseconds $worst] [picoseconds $total] $failing
  report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $output/$check.rpt
  progress "$check: worst [picoseconds $worst] ps, total [picoseconds $total] ps, $failing endpoints failing"
}

# Worst path of a search, as slack, startpoint and endpoint
proc worst_path {side args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [$end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [get_full_name [get_property $end startpoint]]
      set worst [list $slack $start [get_full_name [$end pin]]]
    }
  }
  if {$worst eq ""} {
    return {none none none}
  }
  lset worst 0 [picoseconds [lindex $worst 0]]
  return $worst
}

# Report the paths that cross a placement's edge
if {$level eq "flat"} {
  set edge [get_pins -of_objects $placements]
  foreach {side check} {max setup min hold} {
    set worst [worst_path $side -through $edge]
    figure crossing_$check {*}$worst
    report_checks -path_delay $side -through $edge -group_path_count $paths -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $output/crossing_$check.rpt
    progress "crossing $check: $worst"
  }
}

# Report hold on the paths that start and end inside one placement, or inside the block alone
if {$level eq "flat"} {
  set groups [lmap placement $placements { list [get_full_name $placement] [inner_cells $placement] }]
} else {
  set groups [list [list $::env(FLAT_BLOCK) $leaves]]
}
file delete $output/inside_hold.rpt
foreach group $groups {
  lassign $group name cells
  set worst [worst_path min -from $cells -to $cells]
  figure inside_hold $name {*}$worst
  report_checks -path_delay min -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $output/inside_hold.rpt
  progress "hold inside $name: $worst"
}

figure end
close $figures
progress "done"
