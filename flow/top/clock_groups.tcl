# Clock tree measures and pads of the top

# Give the clock arrival at a pin, midway between early and late, in ps
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Find the STA pin of a database pin
proc sta_pin {iterm} {
  get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

# Group the registers by the gate or the leaf above them
# A gated group is moved against the others by hanging its gate on an earlier net or padding it. The builder's
# own tree spread the ungated flops over 280 ps at SS, those in the short leg's channel last (run
# top-cts-02), so each ungated leaf buffer is a group of its own and is moved in the same way.
proc group_registers {} {
  set groups {}
  foreach pin [all_registers -clock $::env(CLOCK_PORT) -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set leaf [[$iterm getNet] getFirstOutput]
    set net [$iterm getNet]
    set group ""
    while {$group eq ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set group [expr {$leaf eq "NULL" ? "port" : [[$leaf getInst] findITerm A]}]
      } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set group [[$driver getInst] findITerm CLK]
      } else {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    dict lappend groups $group [arrival $pin]
  }
  return $groups
}

# Measure each group's mean arrival, and the mean of every register
proc group_means {groups} {
  set means {}
  dict for {group times} $groups {
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}
proc register_mean {groups} {
  set times [concat {*}[dict values $groups]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Read a slice's latency from its timing view
# The view gives the slice's tree as the clock tree paths of its clock pin. The mean of the shortest and the
# longest stands for its registers.
proc slice_latency {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
  foreach {whole side value} [regexp -all -inline $pattern $text] {
    set path($side) $value
  }
  if {![info exists path(min)] || ![info exists path(max)]} {
    error "$view has no clock tree paths"
  }
  set latency [expr {($path(min) + $path(max)) / 2.0}]
  puts [format "clock: slice latency %.1f to %.1f ps, taken as %.1f ps" $path(min) $path(max) $latency]
  return $latency
}

# Measure the slices
proc slice_arrivals {} {
  global slices
  set times {}
  foreach slice $slices {
    dict set times $slice [arrival [sta_pin [$slice findITerm $::env(SLICE_CLOCK_PIN)]]]
  }
  return $times
}

# Give the STA pins of the registers that a clock pin feeds, through buffers and gates
proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  set pins {}
  set pending [list $inst]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      # The tree builder's dummy loads have no clock pin
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend pins [sta_pin [$inst findITerm CLK]]
      }
      continue
    }
    set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lappend pending [$load getInst]
      }
    }
  }
  return $pins
}

# Find each region's line: the nets of its line buffers in order, from the one on the trunk's node
proc region_lines {} {
  global block
  set lines {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^clock_line_(\d+)_(\d+)_net$} $name whole region step]} {
      dict set lines $region $step $net
    }
  }
  set ordered {}
  dict for {region steps} $lines {
    dict set ordered $region [lmap step [lsort -integer [dict keys $steps]] { dict get $steps $step }]
  }
  return $ordered
}

# List the clock pins hung on the lines: region, step and pin
# A pin is hung when it is not the next line buffer's input.
proc hung_pins {lines} {
  set hung {}
  dict for {region nets} $lines {
    set step 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clock_line_* [[$iterm getInst] getName]] || \
            [string match clock_trunk_* [[$iterm getInst] getName]] || \
            [string match clock_node_* [[$iterm getInst] getName]]} continue
        lappend hung [list $region $step $iterm]
      }
      incr step
    }
  }
  return $hung
}

# Give the arrival at the output of a net's driver
proc net_arrival {net} {
  arrival [sta_pin [$net getFirstOutput]]
}

# Measure what a hung pin needs: the delay from it to the mean of its registers, and its own wire delay
proc hung_delays {iterm} {
  global slice_latency
  set time [arrival [sta_pin $iterm]]
  set wire [expr {$time - [net_arrival [$iterm getNet]]}]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [list $slice_latency $wire]
  }

  # A feed buffer of a slice stands for the slice's registers
  set output [[$iterm getInst] findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        return [list [expr {[arrival [sta_pin $load]] + $slice_latency - $time}] $wire]
      }
    }
  }
  set times [lmap pin [registers_below $iterm] { arrival $pin }]
  if {![llength $times]} {
    return [list 0.0 $wire]
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $time}] $wire]
}

# Add a buffer at the end of a region's line and give its output net
proc extend_line {region nets} {
  global block line_master
  set last [lindex $nets end]
  set step [llength $nets]
  set inst [odb::dbInst_create $block $line_master clock_line_${region}_$step]
  set net [odb::dbNet_create $block clock_line_${region}_${step}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $last
  [$inst findITerm Y] connect $net
  lassign [[[$last getFirstOutput] getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Margin in ps by which another step must be nearer before a hung pin moves
set hang_margin 4.0

# Hang every hung pin on the step of its line that brings its registers nearest one common target
# The target is the earliest that every pin can reach from its region's node, so no pin needs to be earlier than
# its node. Lines are lengthened where a pin needs a later step than the line has. Returns the target and the
# number of pins moved.
proc hang_by_arrival {lines} {
  set hung [hung_pins $lines]
  set needs {}
  set target -inf
  foreach entry $hung {
    lassign $entry region step iterm
    lassign [hung_delays $iterm] below wire
    lappend needs [list $region $iterm $below $wire]
    set node [lindex [dict get $lines $region] 0]
    set target [expr {max($target, [net_arrival $node] + $wire + $below)}]
  }
  set moved 0
  foreach need $needs {
    lassign $need region iterm below wire
    set nets [dict get $lines $region]
    set wanted [expr {$target - $below - $wire}]
    set times [lmap net $nets { net_arrival $net }]

    # Lengthen the line by the steps still missing, at its mean step delay
    set last [lindex $times end]
    if {[llength $times] > 1} {
      set step_ps [expr {($last - [lindex $times 0]) / ([llength $times] - 1)}]
    } else {
      set step_ps 20.0
    }
    set missing [expr {int(round(($wanted - $last) / $step_ps))}]
    for {set count 0} {$count < $missing} {incr count} {
      lappend nets [extend_line $region $nets]
      lappend times [expr {[lindex $times end] + $step_ps}]
    }
    dict set lines $region $nets

    # Choose the nearest step
    # A pin stays where it is unless another step is nearer by more than a few ps. Moving a pin changes its
    # line's loads, and without that margin a few pins went back and forth between two steps in every round
    # (run top-cts-05).
    set best [lsearch -exact $nets [$iterm getNet]]
    set index 0
    foreach time $times {
      if {$best < 0 || abs($time - $wanted) < abs([lindex $times $best] - $wanted) - $::hang_margin} {
        set best $index
      }
      incr index
    }
    set net [lindex $nets $best]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  return [list $target $moved $lines]
}

# Take off the line buffers past the last step that any pin uses
proc trim_lines {lines} {
  set removed 0
  dict for {region nets} $lines {
    set used 0
    foreach entry [hung_pins [dict create $region $nets]] {
      set used [expr {max($used, [lindex $entry 1])}]
    }
    foreach net [lreverse [lrange $nets [expr {$used + 1}] end]] {
      set inst [[$net getFirstOutput] getInst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# Report the spread of the registers and slices about the slices' mean
proc report_balance {stage label} {
  global slice_latency
  set groups [group_registers]
  set times [concat {*}[dict values $groups]]
  set slice_times [dict values [slice_arrivals]]
  set slice_mean [expr {[tcl::mathop::+ {*}$slice_times] / [llength $slice_times] + $slice_latency}]
  set outside [llength [lmap time $times { expr {abs($time - $slice_mean) > 30.0 ? 1 : [continue]} }]]
  puts [format "%s: %s: slices' registers at %.1f ps (pins %.1f to %.1f), top registers %.1f to\
    %.1f ps, %d of %d more than 30 ps from the slices' mean" $stage $label $slice_mean \
    [tcl::mathfunc::min {*}$slice_times] [tcl::mathfunc::max {*}$slice_times] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] $outside [llength $times]]
  return [list $groups $slice_mean]
}
