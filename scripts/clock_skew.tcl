# Clock arrival session

source [file join [file dirname [info script]] flat_load.tcl]
set memories $::env(SKEW_MEMORIES)
set clock_port $::env(SKEW_CLOCK_PORT)

# Placement that holds a pin, or the level itself
proc owner {name} {
  foreach prefix $::prefixes {
    if {[string first $prefix $name] == 0} {
      return [string range $prefix 0 end-1]
    }
  }
  return [expr {$::level eq "block" ? $::env(FLAT_BLOCK) : "top"}]
}

# Write one clock pin's clocks, early and late arrival and slew
proc sink {kind pin} {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {![llength $clocks]} {
    figure unclocked [owner $name] $kind $name
    return
  }
  figure sink [owner $name] $kind [join $clocks ,] $name [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]
}

# Time the design once, so that every property below reads settled arrivals
report_worst_slack -max > $output/worst_slack.txt
progress "timed"

# Write each register's and memory's clock pin
# At the top alone a placement's view has setup and hold arcs, so OpenSTA counts it among the registers.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $::env(FLAT_BLOCK)} {
    continue
  }
  sink [expr {$master in $memories ? "memory" : "register"}] $pin
  dict set clock_pins [get_full_name $cell] $pin
}
progress "wrote [dict size $clock_pins] register and memory clock pins"

# Write the clock pin of each placement that the top times by its view
if {$level eq "top"} {
  foreach placement $placements {
    set pin [get_pins -quiet "[pattern [get_full_name $placement]]/$clock_port"]
    if {$pin eq ""} {
      error "$script_name: [get_full_name $placement] has no pin $clock_port"
    }
    sink slice_pin $pin
  }
}

# Write the register pairs that talk across each placement's edge
# Each edge pin's fan-in and fan-out, up to the first registers on either side, give the pairs. A register
# clock pin starts a path and a data pin ends one, and the data pin's register gives its clock pin.
if {$level eq "flat"} {
  set pairs 0
  foreach placement $placements {
    foreach pin [get_pins -of_objects $placement] {
      set port [get_property $pin name]
      if {$port eq $clock_port} {
        continue
      }
      set launches {}
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        set cell [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $clock_pins $cell] && [dict get $clock_pins $cell] eq $start} {
          lappend launches $start
        }
      }
      if {![llength $launches]} {
        continue
      }
      set captures {}
      foreach end [get_fanout -from $pin -flat -endpoints_only] {
        if {[get_property $end is_port]} {
          continue
        }
        set cell [get_full_name [get_cells -of_objects $end]]
        if {[dict exists $clock_pins $cell]} {
          lappend captures [dict get $clock_pins $cell]
        }
      }
      foreach launch $launches {
        foreach capture [lsort -unique $captures] {
          figure pair [get_full_name $placement] $port [get_full_name $launch] [get_full_name $capture]
          incr pairs
        }
      }
    }
  }
  progress "wrote $pairs register pairs across the placements' edges"
}

figure end
close $figures
progress "done"
