# ECO on the routed top: the last timing misses and route violations after the hold stage
# The hold stage changes about 2,300 cells and routes some 15,000 nets again, and its incremental route can end
# with violations that its last rounds no longer move (100 to 130 on M6 and M7 after 22 rounds, top-route-21).
# This stage times the routed wires at every corner, splits the clock leaves and repeats the nets that break the
# slew limits, repairs what misses by sizing and hold buffers, and routes again the changed nets and those that
# the last route left in violation, with every other wire in place.
source $::env(FLOW_SCRIPTS)/load.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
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

# Report each corner's worst slack
proc eco_report {when} {
  foreach corner $::env(STAGE_CORNERS) {
    puts [format "eco: %s: %s setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}
eco_report before

# Take the nets of the hold stage's last violations
# Each signal net that a marker names is routed again, with the nets of every cell beside it (route_eco.tcl).
set flagged {}
set report $reports/$::env(ECO_DRC_REPORT)
if {![file exists $report]} {
  error "eco: $report is missing"
}
set file [open $report]
set markers [regexp -all -line {^violation type:} [read $file]]
seek $file 0
foreach {whole name} [regexp -all -inline {net:(\S+)} [read $file]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $flagged $net] < 0} {
    lappend flagged $net
  }
}
close $file
puts "eco: $markers markers in $report name [llength $flagged] signal nets"

# Note the cells before repair
set before [eco_cells]
source [file dirname [info script]]/route_resources.tcl
global_route -start_incremental
eco_start_legalizer

# Split the clock leaves whose registers see more than the clock slew limit at TT
# Sign-off holds every clock pin to 60 ps at TT. On the routed wires of the third placement's first round, 21
# register clock pins on six leaves of 7 to 16 registers read 75 to 179 ps (top-signoff-04). Each such leaf gets a
# copy of its buffer on the same input, beside the half of its registers that lies further from it, and the copy
# drives that half: both halves keep one buffer stage, so that their insertion delay stays close.
proc eco_split_clock_leaves {limit} {
  global block
  array set keys {-corner typical}
  set scenes [sta::parse_scenes_or_all keys]
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} continue
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] < 2} continue
    set worst 0
    foreach iterm $sinks {
      foreach vertex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
      }
    }
    if {$worst <= $limit} continue
    lassign [$buffer getLocation] bx by
    set far [lsort -real -decreasing -index 0 [lmap iterm $sinks {
      set box [$iterm getBBox]
      list [expr {abs([$box xCenter] - $bx) + abs([$box yCenter] - $by)}] $iterm
    }]]
    set moved [lmap entry [lrange $far 0 [expr {[llength $far] / 2 - 1}]] { lindex $entry 1 }]
    set name [$buffer getName]_split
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
    puts [format "eco: clock leaf %s split, %.1f ps at TT, %d of its %d registers to %s" [$net getName] $worst \
      [llength $moved] [llength $sinks] $name]
    lappend split $net
  }
  return $split
}
if {"typical" in $::env(STAGE_CORNERS)} {
  index_rows
  lappend flagged {*}[eco_split_clock_leaves $::env(ECO_CLOCK_SLEW_PS)]
}

# Repeat the nets over the slew limit on the extracted wires
# repair_design times estimated wires only, and the hold stage's run of it on the extracted wires repaired almost
# nothing (EST-0027): sign-off then found 278 pins over 320 ps at SS on the first round's wires, 1.0 to 1.9 times
# (median 1.35) what the global routes' estimate gave them (top-signoff-04). Each net over the limit on the
# extracted wires is repaired alone, with repeaters no further apart than ECO_REPEATER_UM.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_nets {}
foreach {whole pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set net [get_nets -of_objects [get_pins $pin]]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  dict set slew_nets [get_full_name $net] $net
}
dict for {name net} $slew_nets {
  rsz::repair_net_cmd $net [sta::distance_ui_sta $::env(ECO_REPEATER_UM)] 0 0
}
puts "eco: [dict size $slew_nets] nets over the slew limit repaired one at a time"

# Repair setup by sizing alone, and hold with buffers on the short paths
# Sizing changes no net, and a hold buffer adds one beside its endpoint, so the changes stay local. A repair that
# stops keeps what it has done, and the misses stay in the reports for sign-off.
if {[worst_slack -max] < 0 && [catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) \
    -repair_tns $::env(REPAIR_TNS_PCT) -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose} message]} {
  puts "eco: setup repair by sizing stopped: $message"
}
if {[worst_slack -min] < 0 && [catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PCT) -max_repairs_per_pass $::env(HOLD_REPAIRS_PER_PASS) -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}
eco_report "after repair"

# Legalize the changed cells alone, and route them, the flagged nets and the nets beside them
set added [eco_legalize $before eco]
if {![llength $added] && ![llength $flagged]} {
  puts "eco: nothing to change"
} else {
  eco_rip $added $flagged eco eco
  eco_route eco eco
}
write_db $::env(STAGE_OUTPUT)
puts "eco: wrote $::env(STAGE_OUTPUT)"
