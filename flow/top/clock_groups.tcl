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

# Put a chain of pad buffers ahead of a set of clock pins, beside their driver
proc pad {pins count prefix} {
  global pad_master padded block
  set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [[$block findBTerm $::env(CLOCK_PORT)] getFirstPinLocation] found x y
  } else {
    lassign [[$driver getInst] getLocation] x y
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell [$pad_master getName] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${prefix}_$padded \
      -net_name ${prefix}_$padded
    incr padded
  }
}

# Tell whether a clock pin lies below one of a set of pins
proc below_any {iterm pins} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    if {[dict exists $pins $input]} {
      return 1
    }
    set net [$input getNet]
  }
  return 0
}
