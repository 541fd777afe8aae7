# Two-level design loading

# Session settings
# The level is block (the block alone), top (the top with the block's timing view) or flat (the top with
# every placement as a netlist).
set started [clock seconds]
set output $::env(FLAT_OUTPUT)
set level $::env(FLAT_LEVEL)
set script_name [file tail $::env(FLAT_SCRIPT)]
file mkdir $output
set figures [open $output/figures.tsv w]

proc progress {message} {
  puts "$::script_name: [expr {[clock seconds] - $::started}] s: $message"
  flush stdout
}

proc figure {args} {
  puts $::figures [join $args \t]
  flush $::figures
}

# Name as a pattern that matches only itself
proc pattern {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# Read the kit's, the memories' and, at the top alone, the block's Liberty
# The timing group warning 1212 comes from the kit's own files and repeats thousands of times.
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
progress "read [llength $::env(FLAT_LIBERTY)] Liberty files"

# Link the netlists
# The block's netlist is read first in a flat session, so that the top links each placement to it as logic.
if {$level ne "top"} {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
}
if {$level ne "block"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design $::env(FLAT_TOP)
} else {
  link_design $::env(FLAT_BLOCK)
}

# Count the cells that link to no timing view, which would leave their paths untimed
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unlinked {}
foreach cell $leaves {
  if {[[$cell cell] liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
figure cells [llength $leaves] [llength $unlinked] {*}[lrange $unlinked 0 4]
progress "linked [llength $leaves] cells, [llength $unlinked] without a timing view"

# Find the block's placements
# In a flat session each must be hierarchical, since one linked to a timing view would not be.
if {$level ne "block"} {
  set placements [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
  set hierarchical [llength [lsearch -all -exact [lmap cell $placements { get_property $cell is_hierarchical }] 1]]
  figure placements [llength $placements] $hierarchical {*}[lmap cell $placements { get_full_name $cell }]
  progress "found [llength $placements] placements of $::env(FLAT_BLOCK), $hierarchical of them as netlists"
} else {
  set placements {}
}

# Read the parasitics
# The top's file comes first. OpenSTA adds a placement's part of a net that crosses its edge to the net's
# network at the top, and reading the top's file later would replace that network and drop the block's part.
if {$level ne "block" && $::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  progress "read $::env(FLAT_TOP_SPEF)"
}
if {$level eq "flat"} {
  foreach placement $placements {
    read_spef -path [get_full_name $placement] $::env(FLAT_BLOCK_SPEF)
    progress "read $::env(FLAT_BLOCK_SPEF) into [get_full_name $placement]"
  }
} elseif {$level eq "block"} {
  read_spef $::env(FLAT_BLOCK_SPEF)
  progress "read $::env(FLAT_BLOCK_SPEF)"
}

# Count drivers without parasitics at each level
# A driver that reaches no other pin, such as a tree builder's dummy load, has nothing to annotate.
proc reaches_loads {pin} {
  set iterator [$pin connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ![$other is_hierarchical]} {
      set found 1
    }
  }
  $iterator finish
  return $found
}

sta::redirect_file_begin $output/annotation.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set counts [dict create top,none 0 top,partial 0 block,none 0 block,partial 0]
set examples {}
set section ""
set prefixes [lmap placement $placements { string cat [get_full_name $placement] / }]
set annotation [open $output/annotation.txt]
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section none
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> driver]} {
    continue
  }
  if {$section eq ""} {
    error "$script_name: unparsed line in the annotation report: $line"
  }
  if {[string first / $driver] < 0} {
    set pin [sta::get_port_pin_error port [get_ports $driver]]
  } else {
    set pin [get_pins $driver]
  }
  if {![reaches_loads $pin]} {
    continue
  }
  set plain [string map {\\ {}} $driver]
  set where [expr {$level eq "block" ? "block" : "top"}]
  foreach prefix $prefixes {
    if {$level eq "flat" && [string first $prefix $plain] == 0} {
      set where block
    }
  }
  dict incr counts $where,$section
  if {[llength $examples] < 5} {
    lappend examples "$plain ($where, $section)"
  }
}
close $annotation
figure annotation {*}[dict values $counts] {*}$examples
progress "drivers without parasitics: [dict get $counts top,none] at the top and [dict get $counts block,none] in the\
  block, partly without: [dict get $counts top,partial] and [dict get $counts block,partial]"

# Apply the constraints
# The SDC is read from the repository's root with the mode in SIGNOFF_MODE, as sign-off reads it, and with the
# tree taken as built, so that port delays count from the mean clock arrival of this layout.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::SIGNOFF_CORNER $::env(FLAT_CORNER)
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
progress "applied $::env(FLAT_SDC) in mode $::env(FLAT_MODE)"
