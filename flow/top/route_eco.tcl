# Changes on the routed top: the legalizer, the wires to route again and the incremental route
# The clock balance on extracted wires and the hold repair both add or reconnect cells on the routed database.

# Start the legalizer on the routed placement
# insert_buffer stopped in the legalizer (a floating-point exception) when no placement had run in the session.
# Every cell is locked, so none moves.
proc eco_start_legalizer {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Note the cells of the database and their masters
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Legalize the cells added or resized since the note, every other placed cell locked so that no routed cell moves
# Returns those cells.
proc eco_legalize {before stage} {
  set locked {}
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {![llength $added]} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
    return {}
  }
  lassign [move_stranded_cells nearest] count mean
  puts [format "%s: moved %d new or resized cells from blocked ground, %.1f um on average" $stage $count $mean]

  # Keep two sites free on each side of a new or resized cell
  # Set against a register, a new line buffer left its scan enable pin without an access point, and the router
  # stopped (DRT-1231, run top-route-19).
  set cells [get_cells [lmap inst $added { $inst getName }]]
  set_placement_padding -instances $cells -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::teeStringBegin
  check_placement -verbose
  set placement_log [string trim [utl::teeStringEnd]]
  if {$placement_log ne ""} {
    error "$stage: check_placement found illegal cells"
  }
  return $added
}

# Name the file of nets whose pins lost their access points in an earlier session of the stage
proc eco_access_file {name} {
  return $::env(STAGE_REPORTS)/route_${name}_access_nets.txt
}

# Remove the wires of the given nets, of every net that an added or resized cell joins, and of every net that a
# cell beside one joins
# A new cell can cover the access point that a neighbour's existing wire uses, and the router then stops with
# DRT-1231 on a net that the change did not touch (the slice's run route-07). Returns the count of nets.
proc eco_rip {added nets stage name} {
  set block [ord::get_db_block]
  if {[file exists [eco_access_file $name]]} {
    set file [open [eco_access_file $name]]
    foreach net_name [split [string trim [read $file]] \n] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        lappend nets $net
        puts "$stage: $net_name routed again, its pin had no access point in an earlier session"
      }
    }
    close $file
  }
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set boxes {}
  foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set touched {}
  if {[llength $boxes]} {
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
  }
  # A neighbour's net of many pins is left routed: ripped, it must reach every one of its pins again among the
  # wires left in place, and a scan enable branch ripped beside new line buffers found a register's pin 230 um
  # away without an access point (DRT-1231, run top-route-19).
  set kept 0
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[lsearch -exact $added $inst] < 0 && [$net getITermCount] > 4} {
        incr kept
        continue
      }
      lappend nets $net
    }
  }
  puts "$stage: $kept pins of cells beside them on nets of more than four pins left routed"
  set ripped {}
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $ripped [$net getName]]} continue
    dict set ripped [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [llength $added] cells added or resized, [llength $touched] cells on and beside them,\
    [dict size $ripped] nets to route again"
  return [dict size $ripped]
}

# Route the changed nets on the detailed routing stages' pinned threads, and count what the router leaves
proc eco_route {name stage} {
  set reports $::env(STAGE_REPORTS)
  set_thread_count $::env(ROUTE_THREADS)
  # The incremental route takes the global stage's rounds against overflow and then keeps what congestion is
  # left, as that stage does: with the defaults, 50 rounds that must end without overflow, it had not ended after
  # an hour for the hold stage's 15,377 nets (run top-route-18).
  global_route -end_incremental -congestion_report_file $reports/congestion_$name.rpt \
    -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion

  # Stop for a new session where a pin lost its access point
  # The router can stop on a pin of a net that keeps its wires, whose access points the wires left in place now
  # cover (DRT-1231). A second route in the same session started again from nothing (18,132 violations half way
  # through its first round, run top-route-19), so the stage notes the net and stops with status 3, and make runs
  # the stage again, which then removes that net's wires as well.
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_${name}_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log whole pin]} {
      error $message
    }
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set file [open [eco_access_file $name] a]
    puts $file [$net getName]
    close $file
    puts "$stage: $pin had no access point; its net [$net getName] is noted to be routed again in a new session"
    exit 3
  }
  set file [open $reports/route_${name}_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "$stage: $violations violations left, listed in $reports/route_${name}_drc.rpt"
  set antennas [check_antennas -report_file $reports/antennas_$name.txt]
  if {$antennas} {
    error "$stage: $antennas nets break antenna rules"
  }
}
