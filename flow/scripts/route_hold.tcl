# Hold repair on the routed slice
source $::env(FLOW_SCRIPTS)/load.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)

# Read the routed wires for both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
foreach corner $::env(STAGE_CORNERS) {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Keep the routed slice when hold is met at every corner
# Repair against the margin adds buffers beside routed flops, and twice the router then found no access point
# on a neighbour's scan enable (DRT-1231, run route-07). With no hold miss on the routed wires the stage keeps
# the routed database as it is, and the margin to flat timing is left to the flat timing check.
set hold [worst_slack -min]
if {$hold >= 0} {
  puts [format "route_hold: hold met on the routed wires, worst %.1f ps, nothing repaired" $hold]
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file mtime $::env(STAGE_OUTPUT) [clock seconds]
  exit
}

# Note the cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Repair hold with the routed parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose

# Legalize the new buffers alone
# Every other placed cell is locked, so that no routed cell moves.
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::teeStringBegin
check_placement -verbose
set placement_log [string trim [utl::teeStringEnd]]
if {$placement_log ne ""} {
  error "route_hold: check_placement found illegal cells"
}

# Remove the wires of every net that a new buffer joins, or that a cell beside it joins
# A new buffer can cover the access point that a neighbour's existing wire uses. The first run of this stage
# then stopped after 26 minutes with DRT-1231 on a flop's scan enable beside a new buffer, a net that it had not
# touched, so the neighbours' nets are routed again too.
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend touched $inst
      break
    }
  }
}
set ripped {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $ripped [$net getName]]} continue
    dict set ripped [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "route_hold: [llength $added] buffers added, [llength $touched] cells on and beside them, [dict size $ripped] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
detailed_route -output_drc $reports/route_hold_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Count the router's violations
set file [open $reports/route_hold_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "route_hold: $violations violations left, listed in $reports/route_hold_drc.rpt"
set antennas [check_antennas -report_file $reports/antennas_hold.txt]
if {$antennas} {
  error "route_hold: $antennas nets break antenna rules"
}

write_db $::env(STAGE_OUTPUT)
puts "route_hold: wrote $::env(STAGE_OUTPUT)"
if {$violations} {
  error "route_hold: $violations routing violations remain"
}
