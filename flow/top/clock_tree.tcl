# Top clock tree
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set reports $::env(STAGE_REPORTS)
source [file dirname [info script]]/rows.tcl
source [file dirname [info script]]/clock_groups.tcl

# Estimate clock wires on M5
# The kit's clock estimate of 51 ohm/um is that of the lowest layers, and the tree's long wires run higher.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Take every sink off the clock port
# The stock tree split right after its root into branches of different make-up, which scaled from SS to FF by
# 0.60 to 0.65. Their means lay 23 ps apart at SS and 55 ps apart at FF, and hold at FF failed on 2,291
# endpoints (top-cts-05, the stock tree's figures). Here every sink hangs below one trunk of repeaters and a
# short line of buffers of its region instead.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set slices {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend slices [$iterm getInst]
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
foreach iterm [concat [lmap slice $slices { $slice findITerm $::env(SLICE_CLOCK_PIN) }] $gates $registers] {
  $iterm disconnect
}
if {[llength $gates] != $::env(CLOCK_GATES)} {
  error "clock_tree: [llength $gates] clock gates on $::env(CLOCK_PORT), not the RTL's $::env(CLOCK_GATES)"
}
puts "clock_tree: took [llength $slices] slices, [llength $gates] gates and [llength $registers] registers off\
  $::env(CLOCK_PORT)"

# Find the legs
# The long leg's slices share the lowest row of slices and face the spine below them. The short leg is the
# column above the first of them, with a channel above each slice and the register file's strip at the top.
set core [$block getCoreArea]
set long_leg_bottom [tcl::mathfunc::min {*}[lmap slice $slices { [$slice getBBox] yMin }]]
set long_slices [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [lmap slice $slices { expr {[[$slice getBBox] yMin] == $long_leg_bottom ? $slice : [continue]} }]]
set long_leg_top [[[lindex $long_slices 0] getBBox] yMax]
set spine_y [expr {([$core yMin] + $long_leg_bottom) / 2}]
set column_slices [lmap slice $slices { expr {[[$slice getBBox] yMin] > $long_leg_bottom ? $slice : [continue]} }]
set column_low [[[lindex $column_slices 0] getBBox] xMin]
set column_high [[[lindex $column_slices 0] getBBox] xMax]
set column_x [expr {($column_low + $column_high) / 2}]
set stack [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} \
  [lmap slice $slices { expr {[[$slice getBBox] xMin] == $column_low ? $slice : [continue]} }]]

# Mark out the regions
# A long leg's region is the stretch of spine, channels and edge below and beside one slice, and the normalizer's
# region lies past the last slice. A short leg's region is one channel or the register file's strip. Each
# region's node stands on the trunk: below its slice's clock pin in the spine, or on the column in its channel.
set regions {}
set half_gap [expr {([[[lindex $long_slices 1] getBBox] xMin] - [[[lindex $long_slices 0] getBBox] xMax]) / 2}]
set low [$core xMin]
foreach slice $long_slices {
  set high [expr {[[$slice getBBox] xMax] + $half_gap}]
  set pin [[$slice findITerm $::env(SLICE_CLOCK_PIN)] getBBox]
  lappend regions [dict create leg long low $low high $high x [$pin xCenter] y $spine_y]
  set low $high
}
lappend regions [dict create leg long low $low high [$core xMax] x [expr {($low + [$core xMax]) / 2}] y $spine_y]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  set low [[$lower getBBox] yMax]
  set high [[$upper getBBox] yMin]
  lappend regions [dict create leg short low $low high $high x $column_x y [expr {($low + $high) / 2}]]
}
set low [[[lindex $stack end] getBBox] yMax]
lappend regions [dict create leg short low $low high [$core yMax] x $column_x y [expr {($low + [$core yMax]) / 2}]]

# Give the region of a point
proc region_of {x y} {
  global regions long_leg_top column_high
  set short [expr {$y > $long_leg_top && $x <= $column_high}]
  set best 0
  set best_distance inf
  set index 0
  foreach region $regions {
    set value [expr {[dict get $region leg] eq "long" ? $x : $y}]
    set outside [expr {max([dict get $region low] - $value, $value - [dict get $region high], 0)}]
    if {([dict get $region leg] eq "short") != $short} {
      set outside inf
    }
    if {$outside < $best_distance} {
      set best $index
      set best_distance $outside
    }
    incr index
  }
  return $best
}

# Give the middle of a set of pins
proc middle {iterms} {
  list [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { [$iterm getBBox] xCenter }]] / [llength $iterms]}] \
    [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { [$iterm getBBox] yCenter }]] / [llength $iterms]}]
}

# Split each gate by region
# A gate whose registers lie in several regions gets a copy in each further region, with the same enable and
# test enable, so that every gated group is a local tree. Left whole, the fill distribution's route gate drove
# 512 registers along the spine through a tree of 522 ps at SS, and its arrival set the whole clock's target
# about 300 ps later than the others needed. The gate itself keeps its largest group and moves to its middle.
index_rows
set clones 0
foreach gate $gates {
  set inst [$gate getInst]
  set output [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    dict lappend groups [region_of [$box xCenter] [$box yCenter]] $iterm
  }
  set order [lsort -command {apply {{a b} { expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
    [lmap {region loads} $groups { list $region $loads }]]
  set master [$inst getMaster]
  lassign [middle [lindex $order 0 1]] x y
  $inst setLocation {*}[nearest_row_point [expr {round($x)}] [expr {round($y)}] [$master getWidth]]
  foreach entry [lrange $order 1 end] {
    lassign $entry region loads
    set clone [odb::dbInst_create $block $master clock_gate_clone_$clones]
    set net [odb::dbNet_create $block clock_gate_clone_${clones}_net]
    $net setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [middle $loads] x y
    $clone setLocation {*}[nearest_row_point [expr {round($x)}] [expr {round($y)}] [$master getWidth]]
    $clone setPlacementStatus PLACED
    lappend gates [$clone findITerm CLK]
    incr clones
  }
}
puts "clock_tree: $clones gate copies, one for each further region of a gate's registers"

# Sort the sinks into the regions
set region_sinks {}
foreach slice $slices {
  set box [[$slice findITerm $::env(SLICE_CLOCK_PIN)] getBBox]
  dict lappend region_sinks [region_of [$box xCenter] [$box yCenter]] [$slice findITerm $::env(SLICE_CLOCK_PIN)]
}
foreach iterm [concat $gates $registers] {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend region_sinks [region_of $x $y] $iterm
}

# Place a clock buffer of the given name near a point, on a row, and give its output net
# The net's name differs from the buffer's: a SPEF names a net's inner nodes NET:N, and with an instance of the
# same name the reader took those for that instance's pins and left the net partly unannotated.
proc clock_buffer {master name input x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[nearest_row_point [expr {round($x)}] [expr {round($y)}] [$master getWidth]]
  $inst setPlacementStatus PLACED
  return $net
}

# Run the trunk from one point to a node, across first, with repeaters no further apart than one stage
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set repeaters 0
proc trunk_run {net x0 y0 x1 y1 name trunk_stage} {
  global trunk_master repeaters
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double($trunk_stage))))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set run [expr {$length * $stage / $stages}]
    if {$run <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $run : -$run)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($run - $across)}]
    }
    set net [clock_buffer $trunk_master clock_trunk_$repeaters $net $x $y]
    incr repeaters
  }
  clock_buffer $trunk_master $name $net $x1 $y1
}

# Build the trunk
# A root buffer at the port drives the long leg's arm along the spine, each way from the port, and the short leg's
# arm up the column on M7 over the slices. The column's nodes stand in its channels, about 135 um apart, since no
# row lies over a slice. Every node is a trunk buffer, so every region is reached through the same cells.
lassign [[$block findBTerm $::env(CLOCK_PORT)] getFirstPinLocation] found port_x port_y
set root_net [clock_buffer $trunk_master clock_root $clock_net $port_x $port_y]
lassign [[[$root_net getFirstOutput] getInst] getLocation] root_x root_y
set right {}
set left {}
set up {}
set index 0
foreach region $regions {
  if {[dict get $region leg] eq "short"} {
    lappend up $index
  } elseif {[dict get $region x] >= $root_x} {
    lappend right $index
  } else {
    set left [linsert $left 0 $index]
  }
  incr index
}
set spine_stage [expr {$::env(CLOCK_SPINE_STAGE_UM) * $units}]
set column_stage [expr {$::env(CLOCK_TRUNK_STAGE_UM) * $units}]
foreach arm [list $right $left $up] stage [list $spine_stage $spine_stage $column_stage] {
  set net $root_net
  set x $root_x
  set y $spine_y
  foreach index $arm {
    set region [lindex $regions $index]
    set net [trunk_run $net $x $y [dict get $region x] [dict get $region y] clock_node_$index $stage]
    set x [dict get $region x]
    set y [dict get $region y]
  }
}
puts "clock_tree: trunk with [llength $regions] nodes and $repeaters repeaters"

# Give the trunk a non-default rule
# Double spacing on every clock layer, at the layer's own width. The kit's width tables allow no wire of twice the
# minimum width (M4 and M5: 24 or 120 nm; M6 and M7: 32 or 160 nm), and its KLayout deck bars every even multiple
# of the minimum (M4.W.3 to M7.W.3): at double width the router left 24 Rect Only markers where the trunk's M5 met
# its vias, and no other violation (run top-route-18).
set rule_layers {}
foreach layer [split $::env(CLOCK_LAYERS) -] {
  lappend rule_layers [$tech findLayer $layer]
}
set rule_widths {}
set rule_spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  set low [[lindex $rule_layers 0] getRoutingLevel]
  set high [[lindex $rule_layers 1] getRoutingLevel]
  if {$level < $low || $level > $high} continue
  lappend rule_widths [$layer getName] [expr {double([$layer getWidth]) / $units}]
  lappend rule_spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $rule_widths -spacing $rule_spacings
set trunk_nets [lmap net [$block getNets] {
  expr {[string match clock_trunk_* [$net getName]] || [string match clock_node_* [$net getName]] || \
    [$net getName] eq "clock_root_net" ? $net : [continue]}
}]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock_tree: non-default rule clock_trunk on [llength $trunk_nets] trunk nets"

# Hang each region's sinks on the first buffer of its line
# The line starts with a buffer of its own in the middle of the region's sinks, so that the trunk's nets carry
# only the trunk. A region's ungated registers get one buffer, at their middle, whose net the tree builder takes.
# Slice clock pins and gates near the line hang on it directly. One further off than a leaf cluster's diameter
# gets a feed buffer beside it, so that the line drives no long wire: a slice's pin hung straight on its line
# took 134 ps of slew at SS (run top-cts-05).
set line_master [$db findMaster $::env(CLOCK_LINE_BUFFER)]
set tree_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set feed_distance [expr {$::env(TOP_CTS_CLUSTER_DIAMETER) * $units}]
set tree_nets {}
set feeds 0
dict for {index sinks} $region_sinks {
  lassign [middle $sinks] line_x line_y
  set node [clock_buffer $line_master clock_line_${index}_0 [$block findNet clock_node_${index}_net] $line_x $line_y]
  lassign [[[$node getFirstOutput] getInst] getLocation] line_x line_y
  set own {}
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend own $iterm
      continue
    }
    set box [$iterm getBBox]
    if {abs([$box xCenter] - $line_x) + abs([$box yCenter] - $line_y) > $feed_distance} {
      set feed [clock_buffer $line_master clock_feed_$feeds $node [$box xCenter] [$box yCenter]]
      incr feeds
      $iterm connect $feed
    } else {
      $iterm connect $node
    }
  }
  if {![llength $own]} continue
  set net [clock_buffer $tree_master clock_registers_$index $node {*}[middle $own]]
  foreach iterm $own {
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
  puts [format "clock_tree: region %d at (%.1f, %.1f) um, %d registers, %d other sinks" $index \
    [expr {[dict get [lindex $regions $index] x] / double($units)}] \
    [expr {[dict get [lindex $regions $index] y] / double($units)}] [llength $own] \
    [expr {[llength $sinks] - [llength $own]}]]
}

# Build the local trees
# The builder takes only the nets it is given: each region's register net and each gate's output net. Without the
# list it would buffer the trunk again, and a gate's net left out gets no tree. The leaves' clusters are sized for
# clock slew. The builder's repair of long clock wires stays off: it also buffered the trunk's nodes, whose
# buffers then hung on the lines like sinks with the rest of the trunk below them, and with the trunk held
# (dont_touch) it stopped at the root's net (RSZ-3006). The builder splits the list at spaces, so the names go in
# as one plain string: as a Tcl list, the escaped brackets of the gates' nets were braced and matched no net
# (CTS-0056).
set gate_nets [lmap iterm $gates { [[[$iterm getInst] findITerm GCLK] getNet] getName }]

# Add the other clocks' port nets, each behind a root buffer at its port
# Left out of the list, hclk got no tree at all: the register file's flops hung on the port's net with up to
# 1,035 ps of wire between them, and hold at SS failed by 600 ps (run top-cts-05). Given the port's net, the
# builder set its root buffer at the middle of the sinks, 157 um from the pin, so that the port drove 44 fF and
# the root buffer's input had 435 ps of slew on extracted wires against the specification's 60 ps (run
# top-route-18). Each port now drives one buffer beside its pin, and the builder starts from that buffer's net.
set other_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set net [$bterm getNet]
    if {$net ne $clock_net && $net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      set root_net [clock_buffer $trunk_master [$bterm getName]_root $net $pin_x $pin_y]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
      }
      lappend other_nets [$root_net getName]
    }
  }
}
puts "clock_tree: other clocks' nets for the builder: $other_nets"
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -clk_nets [join [concat $tree_nets $gate_nets $other_nets] " "] -sink_clustering_enable \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -obstruction_aware -apply_ndr none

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

# Split the leaves that the builder spread too wide
# The builder's clusters can exceed their diameter: on top-route-19 a fill entry leaf drove 17 flops over 105 um of
# one row, 103 ps of clock slew at TT against the specification's 60 ps, and 43 clock pins were over (run
# top-signoff-03). A leaf whose flops span more than twice the cluster diameter is cut along its longer side into
# pieces of equal count, each but the first on a new buffer of the same kind on the same input net, so that every
# piece keeps the leaf's level. The move below then sets each leaf in the middle of its flops.
set span_limit [expr {2 * $::env(TOP_CTS_CLUSTER_DIAMETER) * $units}]
set split_leaves 0
set split_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set sinks [lmap iterm [[[$inst findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] < 2} continue
  set xs [lmap iterm $sinks { [$iterm getBBox] xCenter }]
  set ys [lmap iterm $sinks { [$iterm getBBox] yCenter }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($dx, $dy)}]
  if {$span <= $span_limit} continue
  set pieces [expr {min([llength $sinks], int(ceil(double($span) / $span_limit)))}]
  set keyed [lmap iterm $sinks x $xs y $ys { list [expr {$dx >= $dy ? $x : $y}] $iterm }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set size [expr {int(ceil(double([llength $sorted]) / $pieces))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set members [lrange $sorted [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
    if {![llength $members]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $members { [$iterm getBBox] xCenter }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $members { [$iterm getBBox] yCenter }]] / [llength $members]}]
    set net [clock_buffer [$inst getMaster] clkbuf_leaf_split_$split_buffers $input $x $y]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    incr split_buffers
  }
  incr split_leaves
}
puts "clock_tree: $split_leaves leaves wider than [expr {$span_limit / $units}] um split, $split_buffers buffers added"

# Move each buffer of the local trees to the middle of its loads
# The builder left leaves of the short leg's gated groups at the die's left edge, 85 um from their 20 flops,
# which they then drove at 250 ps of slew at SS (run top-route-13), and it put the first buffer of a gate copy's
# tree there too, 108 um from its gate and its eight flops, which cost that gate's enable 283 ps of setup at SS
# (run top-cts-05). Leaves move first and then each level above them, so that a buffer follows its loads'
# new places. Each goes to the nearest row point, and legalization follows.
proc tree_level {inst} {
  if {[regexp {^clkbuf_leaf_} [$inst getName]]} {
    return 1000
  }
  if {[regexp {^clkbuf_(\d+)_} [$inst getName] whole level]} {
    return $level
  }
  return -1
}
set tree_buffers [lmap inst [$block getInsts] { expr {[tree_level $inst] >= 0 ? $inst : [continue]} }]
set tree_buffers [lsort -command {apply {{a b} { expr {[tree_level $b] - [tree_level $a]} }}} $tree_buffers]
set moved_buffers 0
foreach inst $tree_buffers {
  set net [[$inst findITerm Y] getNet]
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getBBox] : [continue]} }]
  if {![llength $sinks]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap box $sinks { $box xCenter }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap box $sinks { $box yCenter }]] / [llength $sinks]}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) < 10 * $units} continue
  lassign [nearest_row_point [expr {round($x)}] [expr {round($y)}] [[$inst getMaster] getWidth]] new_x new_y
  $inst setLocation $new_x $new_y
  incr moved_buffers
}
puts "clock_tree: $moved_buffers tree buffers moved to the middle of their loads"
legalize

# Check the clock gates
# A clone would share its gate's enable and test enable, and so add no function.
set enables {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  dict lappend enables [list [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet]] [$inst getName]
}
if {[dict size $enables] != $::env(CLOCK_GATES)} {
  error "clock_tree: [dict size $enables] clock gates, not the RTL's $::env(CLOCK_GATES)"
}
puts "clock_tree: the RTL's [dict size $enables] clock gates are kept,\
  [expr {[llength [concat {*}[dict values $enables]]] - [dict size $enables]}] clones"

# Time the tree
# Clocks are propagated first: with ideal clocks the estimate leaves the clock nets without wires, and the tree
# then reads about half as late as it is.
proc time_tree {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
time_tree

# Read the slice's own latency
set slice_latency [slice_latency $::env(SLICE_SLOW_LIB)]

# Hang every sink on its region's line by arrival
# Each slice, gate and register tree hangs on the step of its region's line that brings its registers nearest to
# one target, the earliest that every sink can reach. A slice's registers come its latency after its clock pin.
# Lines grow by a buffer a step where a sink needs it. Each round is measured on the one before.
set lines [region_lines]
foreach round {1 2 3 4 5 6} {
  lassign [hang_by_arrival $lines] target moved lines
  legalize
  time_tree
  puts [format "clock_tree: round %d, target %.1f ps, %d sinks hung again" $round $target $moved]
  if {!$moved} break
}
set removed [trim_lines $lines]
set lines [region_lines]
legalize
time_tree
puts "clock_tree: $removed unused line buffers taken off"

# Report the regions, the groups, the slices and the mean
set groups [group_registers]
set means [group_means $groups]
set mean [mean_clock_arrival $::env(CLOCK_PORT)]
set slice_times [slice_arrivals]
set slice_mean [expr {[tcl::mathop::+ {*}[dict values $slice_times]] / [llength $slices] + $slice_latency}]
set times [concat {*}[dict values $groups]]
set outside [llength [lmap time $times { expr {abs($time - $slice_mean) > 30.0 ? 1 : [continue]} }]]
set line_buffers [llength [lmap inst [$block getInsts] {
  expr {[string match clock_line_* [$inst getName]] ? 1 : [continue]}
}]]
set lines_report [list [format "target_ps %.1f" $target] [format "mean_arrival_ps %.1f" $mean] \
  [format "slice_latency_ps %.1f" $slice_latency] [format "slice_mean_ps %.1f" $slice_mean] \
  "trunk_buffers [expr {[llength $regions] + $repeaters + 1}]" "line_buffers $line_buffers" "feed_buffers $feeds" \
  [format "registers_outside_30ps %d of %d" $outside [llength $times]]]
dict for {region nets} $lines {
  lappend lines_report [format "region %d tap %.1f line %d steps to %.1f" $region [net_arrival [lindex $nets 0]] \
    [expr {[llength $nets] - 1}] [net_arrival [lindex $nets end]]]
}
foreach entry [hung_pins $lines] {
  lassign $entry region step iterm
  lassign [hung_delays $iterm] below wire
  lappend lines_report [format "hung %s region %d step %d pin %.1f registers %.1f" \
    [get_full_name [sta_pin $iterm]] $region $step [arrival [sta_pin $iterm]] \
    [expr {[arrival [sta_pin $iterm]] + $below}]]
}
dict for {group times} $groups {
  set name $group
  if {$group ne "port"} {
    set name [get_full_name [sta_pin $group]]
  }
  lappend lines_report [format "group %s registers %d mean %.1f min %.1f max %.1f" $name [llength $times] \
    [dict get $means $group] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
dict for {slice time} $slice_times {
  lappend lines_report [format "slice %s pin %.1f with latency %.1f" [$slice getName] $time \
    [expr {$time + $slice_latency}]]
}
set file [open $reports/clock_tree.txt w]
puts $file [join $lines_report "\n"]
close $file
foreach line [lrange $lines_report 0 7] {
  puts "clock_tree: $line"
}
report_clock_skew > $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt

write_db $::env(STAGE_OUTPUT)
puts "clock_tree: wrote $::env(STAGE_OUTPUT)"
