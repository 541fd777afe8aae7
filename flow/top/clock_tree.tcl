# Top clock tree
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set reports $::env(STAGE_REPORTS)
source [file dirname [info script]]/rows.tcl

# Estimate clock wires on M5
# The kit's clock estimate of 51 ohm/um is that of the lowest layers, and the tree's long wires run higher.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Take the slices off the clock
# The tree builder would put them on a macro tree of its own, clocked apart from the top's flops. They are hung
# on the tree below, at a point that allows for their own latency.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $::env(SLICE_CLOCK_PIN)]
  if {[$pin getNet] ne $clock_net} {
    error "clock_tree: [$inst getName] is not clocked by $::env(CLOCK_PORT)"
  }
  $pin disconnect
  lappend slices $inst
}
puts "clock_tree: [llength $slices] slices taken off $::env(CLOCK_PORT)"

# Build the tree
# The builder balances the clock gates' branches against the ungated flops by their insertion delay. Without it
# (-no_insertion_delay) each gated group came after the ungated flops by its gate's own subtree, up to 490 ps
# in run top-route-01. Buffers are kept off the slices, and trunk buffers 80 um apart gave the narrowest spread
# of the arrivals at SS in run top-cts-02 (740 to 960 ps). The leaves' clusters are sized for clock slew.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -obstruction_aware -repair_clock_nets

# Legalize the tree's buffers
# The builder places buffers over the slices and the notch too, and the legalizer would drop some of them far
# away, so each goes to the nearest row first.
proc legalize {} {
  lassign [move_stranded_cells nearest] count mean
  puts [format "clock_tree: moved %d cells from blocked ground, %.1f um on average" $count $mean]
  detailed_placement
  utl::teeStringBegin
  check_placement -verbose
  set placement_log [string trim [utl::teeStringEnd]]
  if {$placement_log ne ""} {
    error "clock_tree: check_placement found illegal cells"
  }
}
legalize

# Move each leaf buffer to the middle of its flops
# The builder left leaves of the short leg's gated groups at the die's left edge, 85 um from their 20 flops,
# which they then drove at 250 ps of slew at SS (run top-route-13). Each leaf goes to the nearest row point to
# the mean of its sinks, and legalization follows.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getBBox] : [continue]} }]
  if {![llength $sinks]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap box $sinks { $box xCenter }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap box $sinks { $box yCenter }]] / [llength $sinks]}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) < 10 * $units} continue
  lassign [nearest_row_point $x $y [[$inst getMaster] getWidth]] new_x new_y
  $inst setLocation $new_x $new_y
  incr moved_leaves
}
puts "clock_tree: $moved_leaves leaf buffers moved to the middle of their flops"
legalize

# Check the clock gates
# The tree builder clones a gate whose flops lie far apart. A clone shares its gate's enable and test enable,
# so it adds no function.
set gates {}
set clones {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enables [list [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet]]
  if {[string match clone_* [$inst getName]]} {
    lappend clones $inst $enables
  } else {
    dict set gates $enables [$inst getName]
  }
}
if {[dict size $gates] != $::env(CLOCK_GATES)} {
  error "clock_tree: [dict size $gates] clock gates, not the RTL's $::env(CLOCK_GATES)"
}
foreach {clone enables} $clones {
  if {![dict exists $gates $enables]} {
    error "clock_tree: [$clone getName] has no gate with its enables"
  }
}
puts "clock_tree: the RTL's [dict size $gates] clock gates are kept, with [expr {[llength $clones] / 2}] clones"

# Time the tree
# Clocks are propagated first: with ideal clocks the estimate leaves the clock nets without wires, and the tree
# then reads about half as late as it is.
proc time_tree {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
time_tree

# Read the procedures that measure and pad the tree
source [file dirname [info script]]/clock_groups.tcl

set groups [group_registers]
set means [group_means $groups]
set ungated [register_mean $groups]
puts [format "clock_tree: %d groups from %.1f to %.1f ps, registers at %.1f ps on average" \
  [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
  [tcl::mathfunc::max {*}[dict values $means]] $ungated]

# Read the slice's own latency
set slice_latency [slice_latency $::env(SLICE_SLOW_LIB)]

# Hang a clock pin on a net
# The pin gets a branch buffer beside the net's driver and a buffer of its own beside it, and the long wire
# between them is repaired later.
set buffer_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set buffer_width [$buffer_master getWidth]
set branches {}
proc hang {pin net name} {
  global block buffer_master buffer_width branches
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [[$block findBTerm $::env(CLOCK_PORT)] getFirstPinLocation] found x y
  } else {
    lassign [[$driver getInst] getLocation] x y
  }
  lassign [nearest_row_point $x $y $buffer_width] branch_x branch_y
  set branch [odb::dbInst_create $block $buffer_master ${name}_branch]
  set branch_net [odb::dbNet_create $block ${name}_branch_net]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $net
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $branch_x $branch_y
  $branch setPlacementStatus PLACED
  set box [$pin getBBox]
  lassign [nearest_row_point [$box xCenter] [$box yCenter] $buffer_width] pin_x pin_y
  set feed [odb::dbInst_create $block $buffer_master ${name}_feed]
  set feed_net [odb::dbNet_create $block $name]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $branch_net
  [$feed findITerm Y] connect $feed_net
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $feed_net
  $feed setLocation $pin_x $pin_y
  $feed setPlacementStatus PLACED
  dict set branches $pin $branch
}

# Move a hung pin's branch to another net, beside that net's driver
proc rehang {pin net} {
  global branches block buffer_width
  set branch [dict get $branches $pin]
  set input [$branch findITerm A]
  if {[$input getNet] eq $net} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [[$block findBTerm $::env(CLOCK_PORT)] getFirstPinLocation] found x y
  } else {
    lassign [[$driver getInst] getLocation] x y
  }
  $input disconnect
  $input connect $net
  $branch setLocation {*}[nearest_row_point $x $y $buffer_width]
  strip_repeaters $branch
  return 1
}

# Take the repeaters off a branch
# The repeaters that repair put on the branch's wire stood on the line from its old place. Left there, the wire
# from the new place ran out to them and back, and each round hung the short leg's slices later (24.8, 158 and
# 305 ps late in three rounds). The repair that follows a rehang puts new ones on the new line.
proc strip_repeaters {branch} {
  global block
  set net [[$branch findITerm Y] getNet]
  set repeaters {}
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[string match *_feed [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    lappend repeaters $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {![llength $repeaters] || [llength $loads] != 1 || \
      ![string match *_feed [[[lindex $loads 0] getInst] getName]]} return
  set feed_input [lindex $loads 0]
  $feed_input disconnect
  foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
      odb::dbNet_destroy $output
    }
  }
  $feed_input connect [[$branch findITerm Y] getNet]
}

# Find the taps
# A tap is a net of the builder's tree, reached from the port through buffers alone, above the gates.
set port_load [lindex [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
set taps [list [list $clock_net [arrival [sta_pin $port_load]] \
  {*}[lrange [[$block findBTerm $::env(CLOCK_PORT)] getFirstPinLocation] 1 2]]]
set pending [list $clock_net]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net [arrival [sta_pin $driver]] $x $y]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}
puts "clock_tree: [llength $taps] taps on the tree above the gates"

# Choose the latest tap that reaches a pin early enough
# The estimate allows the branch and the pin's buffer, 25 ps each, and 0.4 ps/um of wire repeated every 100 um
# on M5. With none early enough, the port serves.
set buffer_ps 25.0
set wire_ps_um 0.4
proc choose_tap {pin target {columns {}}} {
  global taps units buffer_ps wire_ps_um clock_net
  set box [$pin getBBox]
  set best [list $clock_net -1]
  foreach tap $taps {
    lassign $tap net time x y
    if {$columns ne {} && ($x < [lindex $columns 0] || $x > [lindex $columns 1])} continue
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($units)}]
    set estimate [expr {$time + 2 * $buffer_ps + $wire_ps_um * $distance}]
    if {$estimate <= $target && $estimate > [lindex $best 1]} {
      set best [list $net $estimate]
    }
  }
  return [lindex $best 0]
}

# Hang the slices and the late gated groups
# A slice aims at the registers' mean less its own latency. A group aims at that mean too, so its gate or leaf
# moves earlier by as much as the group is late.
set target $ungated
set slice_target [expr {$target - $slice_latency}]
proc safe_name {inst} {
  string map {\\ {} [ _ ] _ . _ / _} [$inst getName]
}
# A pin on the short leg takes a tap within the short leg's columns only, so that its branch runs straight up
# over the slices below it on M7. From a tap further along the spine, the repeaters stood on the line through
# the notch, where no route can follow (run top-route-03).
set long_leg [tcl::mathfunc::min {*}[lmap slice $slices { [$slice getBBox] yMin }]]
set long_leg_top [tcl::mathfunc::min {*}[lmap slice $slices { [$slice getBBox] yMax }]]
set short_leg {}
foreach slice $slices {
  set box [$slice getBBox]
  if {[$box yMin] > $long_leg} {
    set short_leg [list [$box xMin] [$box xMax]]
  }
}
proc tap_columns {pin} {
  global short_leg long_leg_top
  set box [$pin getBBox]
  if {$short_leg ne {} && [$box yCenter] > $long_leg_top && [$box xCenter] <= [lindex $short_leg 1]} {
    return $short_leg
  }
  return {}
}
foreach slice $slices {
  set pin [$slice findITerm $::env(SLICE_CLOCK_PIN)]
  hang $pin [choose_tap $pin $slice_target [tap_columns $pin]] [safe_name $slice]_clock
}
# A pad buffer in a chain takes 24.3 to 25.1 ps at SS, and the last one, which drives a slice's clock pin, about
# 37 ps (run top-route-05). At 18 ps each, s7 took eight pads where six were due and ended 95 ps late.
set pad_ps 24.0
set tolerance 8.0
set gates_hung {}
dict for {group mean} $means {
  if {$group eq "port" || $mean - $target <= $tolerance} continue
  set gate_target [expr {[arrival [sta_pin $group]] - ($mean - $target)}]
  hang $group [choose_tap $group $gate_target [tap_columns $group]] [safe_name [$group getInst]]_clock
  lappend gates_hung $group
}
puts "clock_tree: [llength $slices] slices and [llength $gates_hung] gates hung on the tree"

# Repair the long wires to the hung pins
# Parasitics are estimated first, since the pins were moved in the database alone.
time_tree
repair_clock_nets -max_wire_length $::env(CLOCK_REPEATER_UM)
time_tree

# Hang late slices and gates again, earlier by as much as they are late
foreach round {1 2 3} {
  set means [group_means [group_registers]]
  set slice_times [slice_arrivals]
  set moved 0
  set worst 0
  dict for {slice time} $slice_times {
    set pin [$slice findITerm $::env(SLICE_CLOCK_PIN)]
    set error [expr {$time - $slice_target}]
    set worst [expr {max($worst, $error)}]
    if {$error > $tolerance} {
      incr moved [rehang $pin [choose_tap $pin [expr {$slice_target - 2 * $error}] [tap_columns $pin]]]
    }
  }
  foreach group $gates_hung {
    # A repeater on a leaf's own wires starts a group of its own, and the leaf's group is then gone
    if {![dict exists $means $group]} continue
    set error [expr {[dict get $means $group] - $target}]
    set worst [expr {max($worst, $error)}]
    if {$error > $tolerance} {
      set gate_target [expr {[arrival [sta_pin $group]] - 2 * $error}]
      incr moved [rehang $group [choose_tap $group $gate_target [tap_columns $group]]]
    }
  }
  puts [format "clock_tree: round %d, latest hung pin %.1f ps late, %d hung again" $round $worst $moved]
  if {!$moved} break
  time_tree
  repair_clock_nets -max_wire_length $::env(CLOCK_REPEATER_UM)
  time_tree
}

# Delay the top's tree when a slice on the port is still late
# A slice clocked late against the top's flops would miss hold on its outputs.
set pad_master [$db findMaster $::env(CLOCK_PAD_BUFFER)]
set padded 0
set late [expr {[tcl::mathfunc::max {*}[dict values $slice_times]] - $slice_target}]
if {$late > $tolerance} {
  set root_loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match *_branch [[$iterm getInst] getName]]} {
      lappend root_loads [sta_pin $iterm]
    }
  }
  pad $root_loads [expr {int(ceil($late / $pad_ps))}] clock_pad
  time_tree
  set target [register_mean [group_registers]]
  set slice_target [expr {$target - $slice_latency}]
  puts [format "clock_tree: the latest slice was %.1f ps late, so the tree's root is padded to %.1f ps" \
    $late $target]
}

# Pad the early groups and slices
# Delay buffers go ahead of a gate's clock pin and ahead of a slice's clock pin, in two rounds, the second on
# the measured result of the first. Each round stops a chain short rather than past its target, since a pad
# cannot be taken back. A group that a repeater split off below another early group waits for the next round:
# padded in the same round as the group above it, it took both chains and ended 255 ps late (run top-route-05).
foreach round {1 2} {
  set means [group_means [group_registers]]
  set slice_times [slice_arrivals]
  set early {}
  dict for {group mean} $means {
    if {$group ne "port" && $target - $mean > $tolerance} {
      dict set early $group $mean
    }
  }
  dict for {group mean} $early {
    set count [expr {int(floor(($target - $mean) / $pad_ps))}]
    if {$count > 0 && ![below_any $group $early]} {
      pad [sta_pin $group] $count clock_pad
    }
  }
  dict for {slice time} $slice_times {
    set count [expr {int(floor(($slice_target - $time) / $pad_ps))}]
    if {$slice_target - $time > $tolerance && $count > 0} {
      pad [sta_pin [$slice findITerm $::env(SLICE_CLOCK_PIN)]] $count clock_pad
    }
  }
  time_tree
  puts "clock_tree: pad round $round, $padded pad buffers"
}
legalize
time_tree

# Report the groups, the slices and the mean
set groups [group_registers]
set means [group_means $groups]
set mean [mean_clock_arrival $::env(CLOCK_PORT)]
set lines [list [format "target_ps %.1f" $target] [format "mean_arrival_ps %.1f" $mean] \
  [format "slice_latency_ps %.1f" $slice_latency] [format "slice_target_ps %.1f" $slice_target] \
  "pad_buffers $padded"]
dict for {group times} $groups {
  set name $group
  if {$group ne "port"} {
    set name [get_full_name [sta_pin $group]]
  }
  lappend lines [format "group %s registers %d mean %.1f min %.1f max %.1f" $name [llength $times] \
    [dict get $means $group] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
dict for {slice time} [slice_arrivals] {
  lappend lines [format "slice %s pin %.1f with latency %.1f" [$slice getName] $time [expr {$time + $slice_latency}]]
}
set file [open $reports/clock_tree.txt w]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  puts "clock_tree: $line"
}
report_clock_skew > $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt

write_db $::env(STAGE_OUTPUT)
puts "clock_tree: wrote $::env(STAGE_OUTPUT)"
