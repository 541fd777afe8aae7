# Clock tree
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(STAGE_REPORTS)

# Estimate clock wires on M5
# The kit's clock estimate of 51 ohm/um is that of the lowest layers, and the tree's long wires run higher.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Take the memories off the clock
# The tree builder would give them a macro tree of their own, clocked far from the flops around them, and
# hold repair at their inputs would then run out of buffers. They join the register tree below.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $::env(MEMORY_CLOCK_PIN)]
  if {[$pin getNet] ne $clock_net} {
    error "clock_tree: [$inst getName] is not clocked by $::env(CLOCK_PORT)"
  }
  $pin disconnect
  lappend memories $inst
}
puts "clock_tree: [llength $memories] memories taken off $::env(CLOCK_PORT)"

# Build the tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# Find the leaves of the ungated tree
# A leaf is a tree buffer that drives flop clock pins and no other buffer, and is reached from the clock port
# through buffers alone.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set drives_flops 0
  set drives_buffers 0
  foreach iterm [$output getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]} {
      set drives_flops 1
    }
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set drives_buffers 1
    }
  }
  if {!$drives_flops || $drives_buffers} continue
  set net [[$inst findITerm A] getNet]
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq $clock_net} {
    lappend leaves $inst
  }
}
puts "clock_tree: [llength $leaves] leaf buffers on the ungated tree"

# Hang the memories on the register tree
# Each column of banks, and the weight memory alone, gets a branch buffer fed from the net two levels above the
# leaf nearest to it, and each memory a buffer of its own beside its clock pin. A memory is then clocked through
# as many buffers as the flops, and no net of the register tree carries a memory's wire. Fed from the input of
# the nearest leaf, the banks' wires slowed a level of the tree until a flop on it saw 142 ps of clock slew
# (run signoff-01).
set columns {}
foreach memory $memories {
  set pin_box [[$memory findITerm $::env(MEMORY_CLOCK_PIN)] getBBox]
  dict lappend columns [$pin_box xMin] $memory
}
set column_index 0
foreach {column_x members} $columns {
  set total_y 0
  foreach memory $members {
    set pin_box [[$memory findITerm $::env(MEMORY_CLOCK_PIN)] getBBox]
    incr total_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set centre_y [expr {$total_y / [llength $members]}]

  # Find the feed two levels above the nearest leaf
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $column_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set feed [[[$parent getInst] findITerm A] getNet]
  }

  # Add the column's branch buffer
  set name memory_column${column_index}_clock
  set branch [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] ${name}_buffer]
  set branch_net [odb::dbNet_create $block $name]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $feed
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $column_x $centre_y
  $branch setPlacementStatus PLACED
  puts [format "clock_tree: column %d of %d memories fed from %s, %.1f um from leaf %s" $column_index \
    [llength $members] [$feed getName] [ord::dbu_to_microns $best] [$nearest getName]]

  # Give each memory its own buffer beside its clock pin
  foreach memory $members {
    set pin [$memory findITerm $::env(MEMORY_CLOCK_PIN)]
    set pin_box [$pin getBBox]
    set name "[$memory getName]_clock"
    set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  incr column_index
}

# Give stray flops a leaf buffer
# The tree builder hangs a flop that lies near a branching point straight on that branch's buffer. Its wire
# then runs as far as the branch's, and one such flop saw 142 ps of clock slew at TT once routed (run
# signoff-01). Each branch buffer that drives flops gets a leaf buffer of its own among them.
set leaf_master [$db findMaster $::env(CTS_LEAF_BUFFER)]
set strays 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set flop_pins {}
  set drives_branches 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flop_pins $iterm
    } elseif {[string match ICG* $master]} {
      set drives_branches 1
    } elseif {[string match BUF* $master] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
      set drives_branches 1
    }
  }
  if {!$drives_branches || ![llength $flop_pins]} continue
  set total_x 0
  set total_y 0
  foreach iterm $flop_pins {
    lassign [[$iterm getInst] getLocation] x y
    incr total_x $x
    incr total_y $y
  }
  set name "[$inst getName]_leaf"
  set leaf [odb::dbInst_create $block $leaf_master ${name}_buffer]
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $output
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $flop_pins {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $leaf setLocation [expr {$total_x / [llength $flop_pins]}] [expr {$total_y / [llength $flop_pins]}]
  $leaf setPlacementStatus PLACED
  incr strays [llength $flop_pins]
  puts "clock_tree: [llength $flop_pins] flops on branch [$inst getName] moved to a leaf buffer"
}
puts "clock_tree: $strays stray flops given leaf buffers"

# Trim the delay chains
# The tree builder balances the ungated registers against the clock gates' branches with chains of delay
# buffers, and overshot by about 50 ps, so that the ungated port registers missed the port skew limit (run
# signoff-01). Each chain loses as many buffers as its registers arrive after the mean of all registers.
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } elseif {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set all_sinks [clock_sinks $clock_net]
set mean_all [mean_arrival $all_sinks]
set chains {}
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match delaybuf* [[$driver getInst] getName]]} continue
  set chain [list $inst]
  while 1 {
    set sinks {}
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || ![string match delaybuf* [[[lindex $sinks 0] getInst] getName]]} break
    lappend chain [[lindex $sinks 0] getInst]
  }
  lappend chains $chain
}
foreach chain $chains {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set sinks [clock_sinks [[$last findITerm Y] getNet]]
  set mean_chain [mean_arrival $sinks]
  set input [get_pins [$first getName]/A]
  set output [get_pins [$last getName]/Y]
  set step [expr {([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]) \
    / [llength $chain]}]
  set remove [expr {min([llength $chain], int(floor(($mean_chain - $mean_all) / $step + 0.5)))}]
  puts [format "clock_tree: chain of %d from %s, %d sinks at %.1f ps against %.1f ps, %.1f ps a buffer, %d removed" \
    [llength $chain] [$first getName] [llength $sinks] $mean_chain $mean_all $step [expr {max(0, $remove)}]]
  for {set index 0} {$index < $remove} {incr index} {
    set buffer [lindex $chain $index]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
}
estimate_parasitics -placement
puts [format "clock_tree: sinks at %.1f ps on average after trimming" [mean_arrival [clock_sinks $clock_net]]]

# Keep the clock gates
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
if {$gates != $::env(CLOCK_GATES)} {
  error "clock_tree: $gates clock gates, not the RTL's $::env(CLOCK_GATES)"
}
puts "clock_tree: the RTL's $gates clock gates are kept"

# Legalize
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_log [string trim [utl::teeStringEnd]]
if {$placement_log ne ""} {
  error "clock_tree: check_placement found illegal cells"
}

# Report the tree
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_skew > $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt
report_clock_skew

write_db $::env(STAGE_OUTPUT)
puts "clock_tree: wrote $::env(STAGE_OUTPUT)"
