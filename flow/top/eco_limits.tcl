# Second ECO on the routed top: the slew limits, the clock structure's last faults and setup held by delay cells
# Sign-off of the first ECO's database (top-signoff-05, run top-route-22) left three kinds of miss, each small in
# count and each with a cause that sizing and hold buffers cannot reach:
# - 87 signal pins over the 320 ps slew limit at SS. Most are the inputs of cells 130 um from a BUFx2 or BUFx3
#   repeater that repair_design sized on estimated wires (EST-0027); the rest are fill bits that the global
#   route took down the 6 um gap between s1 and s2 on M3 instead of over s1 on M7 (closed in the global route by
#   flow/top/route_resources.tcl since; an ECO cannot move them: its incremental route keeps their guides), and
#   hclk's port, whose root buffer the tree builder moved 157 um from the pin to the root of its H-tree.
# - 8 register clock pins over 60 ps at TT: one hclk register hung on a level-one net that runs 133 um to its
#   far leaves, and seven clk registers on two leaves that span 106 um.
# - 6 request bits into the dispatch buffer missing setup by up to 36.5 ps through a hold delay cell of 200 ps,
#   with 126 ps of hold slack left at FF.
# This stage repairs each of these on the extracted wires, one change at a time, each checked by timing again,
# and routes only the changed nets; every other cell and wire stays where it is.
source $::env(FLOW_SCRIPTS)/load.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set reports $::env(STAGE_REPORTS)
source [file dirname [info script]]/rows.tcl
source [file dirname [info script]]/route_eco.tcl

# Read the routed wires for every corner
# The kit has one set of extraction rules, so every corner reads the same SPEF.
foreach corner $::env(STAGE_CORNERS) {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]
set signal_limit $::env(ECO_SLEW_LIMIT_PS)
set signal_target $::env(ECO_SLEW_TARGET_PS)
set clock_limit $::env(ECO_CLOCK_SLEW_PS)

# Scenes of one corner, for slews
proc corner_scenes {corner} {
  array set keys [list -corner $corner]
  return [sta::parse_scenes_or_all keys]
}
set scenes_slow [corner_scenes slow]
set scenes_typical [corner_scenes typical]

# One Liberty cell of a master's name (every corner's library has one)
proc lib_cell {name} {
  return [lindex [get_lib_cells */$name] 0]
}

# Worst slew of an instance pin, in ps, at the corner of the scenes given
proc iterm_slew {iterm scenes} {
  set worst 0
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

# Loads of a net, with their worst slew at SS
proc net_load_slew {net} {
  global scenes_slow
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [iterm_slew $iterm $scenes_slow])}]
    }
  }
  return $worst
}

# Signal nets whose loads break the slew limit at SS, with their worst load slew
proc slew_misses {limit} {
  global block
  set misses {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set worst [net_load_slew $net]
    if {$worst > $limit} {
      lappend misses [list $net $worst]
    }
  }
  return $misses
}

# Register clock pins over the clock slew limit at TT
proc clock_misses {limit} {
  global block scenes_typical
  set misses {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
      set slew [iterm_slew $iterm $scenes_typical]
      if {$slew > $limit} {
        lappend misses [list $iterm $slew]
      }
    }
  }
  return $misses
}

proc eco_report {when} {
  global signal_limit clock_limit
  foreach corner $::env(STAGE_CORNERS) {
    puts [format "eco_limits: %s: %s setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts [format "eco_limits: %s: %d signal nets over %d ps at SS, %d register clock pins over %d ps at TT" $when \
    [llength [slew_misses $signal_limit]] $signal_limit [llength [clock_misses $clock_limit]] $clock_limit]
}
eco_report before

set before [eco_cells]
set changed {}
source [file dirname [info script]]/route_resources.tcl

global_route -start_incremental
eco_start_legalizer
index_rows

# 1. Delay cells on setup misses
# First, while the timing graph holds only the routed cells: path points read after a change of connections
# stopped the session (an assertion in sta::Path::prevArc).
# The hold stage's delay cells stay where the clock later moved: six request bits reach the dispatch buffer
# through a 200 ps HB4xp67 with 126 ps of hold slack at FF (top-route-22). A delay cell on the worst path of a
# setup miss becomes ECO_SETUP_BUFFER, and goes back if the endpoint's hold slack then falls below the margin at
# any corner.
# In the session's unit, ps, like the margin
proc endpoint_hold {pin} {
  set worst inf
  foreach corner $::env(STAGE_CORNERS) {
    set path [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {[llength $path]} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}
set fast_master [lib_cell $::env(ECO_SETUP_BUFFER)]
set swapped 0
set kept 0
# Path ends go stale at the next timing query, so the endpoints and cells are noted before any change.
set candidates {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells]} {
    lappend candidates [list [get_full_name [get_property $path endpoint]] $cells]
  }
}
foreach candidate $candidates {
  lassign $candidate endpoint cells
  foreach inst $cells {
    set old [[$inst getMaster] getName]
    if {![string match HB* $old]} continue
    replace_cell [$inst getName] $fast_master
    if {[endpoint_hold [get_pins $endpoint]] < $::env(HOLD_MARGIN_PS)} {
      replace_cell [$inst getName] [lib_cell $old]
      incr kept
    } else {
      incr swapped
    }
  }
}
puts "eco_limits: $swapped delay cells on setup misses made $::env(ECO_SETUP_BUFFER), $kept kept for hold"

# 2. Clock roots back at their ports
# The tree stage sets each further clock's root buffer beside its port, and the tree builder then moves it to the
# root of its H-tree: hclk_root stood 157 um from the pin, and the port's BUFx2 drove 42 fF with 411 ps of slew
# at SS (top-route-22). The buffer goes back to the nearest row point to the pin, and drives the long wire itself.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set root [$block findInst [$bterm getName]_root]
    if {$bterm eq "NULL" || $root eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [$root getLocation] x y
    set distance [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $units}]
    if {$distance <= $::env(ECO_ROOT_UM)} continue
    $root setLocation {*}[nearest_row_point $pin_x $pin_y [[$root getMaster] getWidth]]
    dict unset before [$root getName]
    lappend changed [[$root findITerm A] getNet] [[$root findITerm Y] getNet]
    puts [format "eco_limits: %s moved to its port, %.1f um" [$root getName] $distance]
  }
}

# 3. Registers on the tree builder's inner nets hung on a leaf
# The builder leaves a register now and then on a net that otherwise drives leaf buffers: u_regfile.wdata_lo[1]
# hung on hclk's level-one net 133 um from its driver, with 220 ps of clock slew at TT, and ahb_hrdata[8] came
# 138 ps before the port registers' mean, one leaf stage early (top-signoff-05). Each such register moves to the
# nearest leaf on the same net, within ECO_LEAF_UM, so that it sees the stages of its neighbours.
set rehung 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf_\d+_} [[$driver getInst] getName]]} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^clkbuf_leaf_} [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves]} continue
  foreach iterm $registers {
    set box [$iterm getBBox]
    set nearest ""
    set nearest_distance [expr {$::env(ECO_LEAF_UM) * $units}]
    foreach leaf $leaves {
      set leaf_box [[$leaf findITerm Y] getBBox]
      set distance [expr {abs([$leaf_box xCenter] - [$box xCenter]) + abs([$leaf_box yCenter] - [$box yCenter])}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} continue
    set leaf_net [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    lappend changed $net $leaf_net
    incr rehung
    puts [format "eco_limits: %s/%s hung from %s on %s, %.1f um" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [$nearest getName] [expr {double($nearest_distance) / $units}]]
  }
}
puts "eco_limits: $rehung registers hung on a leaf"

# 4. Clock nets over the limit split
# A register clock pin over the limit at TT marks its net, or the net above it where the leaf's own input is
# over too. Each marked net gets a copy of its buffer on the same input, and the copy takes the sinks beyond the
# widest gap in their distances from the buffer, or the further half where no gap exceeds ECO_CLOCK_GAP_UM, so
# both parts keep the level of the old net. The copy stands in the middle of its sinks.
proc split_clock_net {net} {
  global block units
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set bx [[$driver getBBox] xCenter]
  set by [[$driver getBBox] yCenter]
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] < 2} {
    return 0
  }
  set by_distance [lsort -real -index 0 [lmap iterm $sinks {
    set box [$iterm getBBox]
    list [expr {double(abs([$box xCenter] - $bx) + abs([$box yCenter] - $by)) / $units}] $iterm
  }]]
  set cut [expr {[llength $by_distance] / 2}]
  set widest 0
  for {set i 1} {$i < [llength $by_distance]} {incr i} {
    set gap [expr {[lindex $by_distance $i 0] - [lindex $by_distance [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_at $i
    }
  }
  if {$widest > $::env(ECO_CLOCK_GAP_UM)} {
    set cut $widest_at
  }
  set moved [lmap entry [lrange $by_distance $cut end] { lindex $entry 1 }]
  set name [$buffer getName]_eco
  set copy [odb::dbInst_create $block $master $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $moved { [$iterm getBBox] xCenter }]] / [llength $moved])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $moved { [$iterm getBBox] yCenter }]] / [llength $moved])}]
  $copy setLocation {*}[nearest_row_point $x $y [$master getWidth]]
  $copy setPlacementStatus PLACED
  puts [format "eco_limits: clock net %s split, %d of its %d sinks to %s (widest gap %.1f um)" [$net getName] \
    [llength $moved] [llength $sinks] $name $widest]
  return $copy_net
}
set split {}
foreach miss [clock_misses $clock_limit] {
  lassign $miss iterm slew
  set net [$iterm getNet]
  # Climb while the driver's own input is over the limit
  while 1 {
    set buffer [[$net getFirstOutput] getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [iterm_slew $input $scenes_typical] <= $clock_limit} break
    set above [[$input getNet] getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
    set net [$input getNet]
  }
  if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    puts "eco_limits: [$net getName] not split: its driver is no buffer"
    continue
  }
  if {[lsearch -exact $split $net] < 0} {
    puts [format "eco_limits: %s/%s %.1f ps at TT, on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      $slew [$net getName]]
    lappend split $net
  }
}
foreach net $split {
  set copy_net [split_clock_net $net]
  if {$copy_net ne "0"} {
    lappend changed $net $copy_net [[[[$copy_net getFirstOutput] getInst] findITerm A] getNet]
  }
}

# 5. Drivers of nets over the slew limit upsized
# Each over-limit net's driver takes the smallest equivalent cell that brings its loads under the target at SS
# and keeps its own inputs under the limit (or where they were), or else the size with the lowest slew; what stays over is listed.
proc usable {master_name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return 1
}

# Masters of the same function as the given one, by the kit's names (function, x, drive, _ASAP7_75t_, Vt), with
# the same pins, and larger: a list of area and name, smallest first
# OpenSTA's own table of equivalent cells stopped the session here (find_equiv_cells before make_equiv_cells).
proc larger_masters {master} {
  set pattern {^(.+?)x(p?[0-9]+)[a-z0-9]*_ASAP7_75t_[A-Z]+$}
  if {![regexp $pattern [$master getName] whole function]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp $pattern [$other getName] whole other_function] || $other_function ne $function} continue
      if {![usable [$other getName]]} continue
      set other_pins [lsort [lmap mterm [$other getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
      }]]
      set other_area [expr {double([$other getWidth]) * [$other getHeight]}]
      if {$other_pins eq $pins && $other_area > $area} {
        lappend larger [list $other_area [$other getName]]
      }
    }
  }
  return [lsort -real -index 0 $larger]
}
proc input_slew {inst} {
  global scenes_slow
  set worst 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set worst [expr {max($worst, [iterm_slew $iterm $scenes_slow])}]
    }
  }
  return $worst
}
set resized 0
set unmended {}
foreach miss [slew_misses $signal_limit] {
  lassign $miss net worst
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lappend unmended [format "%s %.1f ps, driven from a port" [$net getName] $worst]
    lappend changed $net
    continue
  }
  set inst [$driver getInst]
  set old [[$inst getMaster] getName]
  set inst_name [$inst getName]
  set candidates [larger_masters [$inst getMaster]]
  # Its inputs stay under the limit, or no worse than they were
  set input_limit [expr {max($signal_limit, [input_slew $inst])}]
  # The smallest size under the target, or else the size with the lowest slew if that beats the old one
  set best $old
  set best_slew $worst
  foreach candidate $candidates {
    replace_cell $inst_name [lib_cell [lindex $candidate 1]]
    set slew [net_load_slew $net]
    if {[input_slew $inst] > $input_limit} continue
    if {$slew < $best_slew} {
      set best [lindex $candidate 1]
      set best_slew $slew
    }
    if {$slew <= $signal_target} break
  }
  if {[llength $candidates]} {
    replace_cell $inst_name [lib_cell $best]
  }
  if {$best ne $old} {
    incr resized
    puts [format "eco_limits: %s %s to %s, %.1f to %.1f ps" $inst_name $old $best $worst $best_slew]
  }
  if {$best_slew > $signal_limit} {
    lappend unmended [format "%s %.1f ps, driven by %s %s" [$net getName] $best_slew $inst_name $best]
  }
}
puts "eco_limits: $resized drivers upsized"
foreach line $unmended {
  puts "eco_limits: not mended by sizing: $line"
}

# 6. Setup by sizing and hold with buffers, as the first ECO does, for what the changes moved
eco_report "after the changes"
if {[worst_slack -max] < 0 && [catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) \
    -repair_tns $::env(REPAIR_TNS_PCT) -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap} message]} {
  puts "eco_limits: setup repair by sizing stopped: $message"
}
if {[worst_slack -min] < 0 && [catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PCT) -max_repairs_per_pass $::env(HOLD_REPAIRS_PER_PASS)} message]} {
  puts "eco_limits: hold repair stopped: $message"
}
eco_report "after repair"

# Legalize the changed cells alone, and route them, the changed nets and the nets beside them
set added [eco_legalize $before eco_limits]
eco_rip $added $changed eco_limits limits
eco_route limits eco_limits
write_db $::env(STAGE_OUTPUT)
puts "eco_limits: wrote $::env(STAGE_OUTPUT)"
