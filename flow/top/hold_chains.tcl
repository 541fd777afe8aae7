# Hold delay chains ahead of failing endpoints

# Collect every endpoint that misses hold by less than the margin, with its hold slack in ps
# The path ends go stale at the next timing query, so only pins and slacks are kept. The slack limit is in the
# session's unit, ps: given in seconds, it took only the endpoints below zero, and repair_timing then served the
# 1,027 between zero and the margin one pass at a time for over an hour (run top-route-18).
proc hold_failures {margin_ps} {
  set failures {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend failures [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
  }
  return $failures
}

# Put a chain of delay cells ahead of each failing endpoint, as long as its hold slack needs at the fast corner
# and as its setup slack allows at the slow corner, all of a round at once
# Cells is a list of cell, fast delay and slow delay in ps, the longest delay first: the chain takes as many of
# the first as setup allows, then makes up the rest with the next. Returns the endpoints served, the cells
# inserted and the endpoints whose setup slack left them short.
proc insert_hold_chains {failures cells margin_ps setup_margin_ps prefix} {
  global hold_cells

  # Size every chain before the first insertion, since each insertion starts the timing again
  set chains {}
  set limited 0
  foreach failure $failures {
    lassign $failure pin hold
    if {[get_property $pin is_port]} continue
    set need [expr {$margin_ps - $hold}]
    set room [get_property $pin slack_max]
    set room [expr {$room eq "INF" ? 1e9 : $room - $setup_margin_ps}]
    set chain {}
    foreach {cell fast_ps slow_ps} $cells {
      set count [expr {int(ceil($need / $fast_ps))}]
      set allowed [expr {max(0, int(floor($room / $slow_ps)))}]
      if {$allowed < $count} {
        set count $allowed
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend chain $cell
      }
      set need [expr {$need - $count * $fast_ps}]
      set room [expr {$room - $count * $slow_ps}]
      if {$need <= 0} break
    }
    if {$need > 0} {
      incr limited
    }
    if {[llength $chain]} {
      lappend chains [list $pin $chain]
    }
  }

  # Insert each chain beside its endpoint
  set inserted 0
  foreach entry $chains {
    lassign $entry pin chain
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name ${prefix}_$hold_cells -net_name ${prefix}_${hold_cells}_net
      incr hold_cells
      incr inserted
    }
  }
  return [list [llength $chains] $inserted $limited]
}
