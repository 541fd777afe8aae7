# Top global placement
# The slice flow's stage also drives placement by its routability estimate. Over the L that estimate counts the
# notch and the slices' M1 to M6 as overflowed (80% of its tiles in run top-place-01), which inflated cells
# without end and left the placer diverged, so the top places for timing alone.
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_dont_use $::env(DONT_USE)

# Route M2 to M7, the clock on M4 to M7
# The specification gives the top M1 to M7. The database keeps these layers for the later stages.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Give each tie load its own tie cell
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout -separation 1 $tie
}

# Buffer the ports
# Sign-off wants a buffer at every port that switches.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Buffer the inputs that buffer_ports leaves out
# buffer_ports skips an input under case analysis. test_mode, which both sign-off modes hold so, then reached
# its loads over 570 um from the pin (1.98 ns of slew at sign-off, run top-signoff-02).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inserted {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports || [set net [$bterm getNet]] eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name ${name}_input \
    -net_name ${name}_buffered
  lappend inserted [$bterm getName]
}
puts "global_place: buffered [llength $inserted] inputs that buffer_ports left out: $inserted"

# Place the fill port's buffers below the fill pins
# The fill pins stand on M7 along the top edge of s1, and the only way down from them is M7 over s1, since the
# slices leave the top no horizontal layer. Left to the placer, the port buffers and the input buffer's entries
# went to the top of the s1/s2 channel and the s0/s1 gap, next to the pins, and the routes from there to the
# spine and the short leg had to run through the notch (run top-route-03). Each bit's port buffer and its two
# entries are therefore set in the spine straight below its pin, in bands of rows, and held there while the
# placer runs. A fence in the spine stopped the placer (GPL-0304).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slice_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slice_bottom [[$inst getBBox] yMin] }
}
set spine_top [expr {[tcl::mathfunc::min {*}$slice_bottom] - round($::env(TOP_SLICE_HALO) * $units)}]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_top && [$box xMin] == 0} {
    lappend spine_rows [list [$box yMin] $row]
  }
}
set spine_rows [lmap entry [lsort -integer -decreasing -index 0 $spine_rows] { lindex $entry 1 }]

# Collect each fill pin's buffer and the registers that it feeds
set pins {}
foreach bterm [$block getBTerms] {
  if {![string match fill* [$bterm getName]]} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set loads {}
    if {[$bterm getIoType] eq "INPUT"} {
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match {u_fill_dist.u_buffer.*} [$inst getName]] && \
            [lsearch -exact $loads $inst] < 0} {
          lappend loads $inst
        }
      }
    }
    lappend pins [list [[$bterm getBBox] xCenter] $buffer $loads]
  }
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] < 512} {
  error "global_place: found buffers for only [llength $pins] fill pins"
}

# Set them in bands: the buffers in the top band, each entry in a band of its own below
proc band_rows {band} {
  global spine_rows
  lrange $spine_rows [expr {$band * 12}] [expr {$band * 12 + 11}]
}
set site_width [[[lindex $spine_rows 0] getSite] getWidth]
set held 0
set index 0
foreach pin $pins {
  lassign $pin x buffer loads
  set column [expr {($x / $site_width) * $site_width}]
  foreach inst [concat [list $buffer] $loads] band [lrange {0 1 2} 0 [llength $loads]] {
    set rows [band_rows $band]
    set row [lindex $rows [expr {$index % [llength $rows]}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $column [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr held
  }
  incr index
}
puts "global_place: set $held cells of the fill port below its pins"

# Tell a buffer or inverter, as port buffering and repair put them, from logic
proc is_port_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# Hold the result port's handshake registers beside the port
# res_ready arrives late, and the result buffer's count, read index, output valid and the taken registers that
# carry the handshake to the hub are the only registers that it reaches. Left to the placer, count sat at the top
# of the s2/s3 channel, res_valid_reg in it and the taken registers near the hub, 300 to 550 um from the port, so
# that res_ready crossed the long leg within its cycle (-222.5 ps, run top-cts-03). They are held in the rows
# beside the port while the placer runs, and the logic between them follows.
source [file dirname [info script]]/rows.tcl
index_rows
set handshake {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(res_valid_reg|u_result_fifo\.(count|read_index)\[\d+\]_reg|u_result_fifo\.taken\w*_reg)$} $name]} {
    lappend handshake $inst
  }
}
if {[llength $handshake] != 15} {
  error "global_place: found [llength $handshake] of the result port's 15 handshake registers"
}
set port_box [[$block findBTerm res_ready] getBBox]
set x [expr {[$port_box xMin] - round(8 * $units)}]
set y [$port_box yCenter]
foreach inst $handshake {
  set width [[$inst getMaster] getWidth]
  lassign [nearest_row_point $x $y $width] column row_y
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $column $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x - $width}]
}
puts "global_place: set the result port's [llength $handshake] handshake registers beside it"

# Hold the request port's buffers beside its pins
# The request pins stand on the notch's inner edge at the mouth of the s0/s5 channel. Left to the placer,
# req_valid's input buffer went to the hub, 133 um from its pin, so that the port drove 37 fF (152 ps at SS on
# extracted wires) on its way to the dispatch buffer's clock gates (-92.0 ps, run top-route-18). Each request
# port's buffer is held in the channel's rows beside its pin while the placer runs.
set request_buffers {}
set request_taken {}
foreach bterm [lsort -command {apply {{a b} {expr {[[$a getBBox] yCenter] - [[$b getBBox] yCenter]}}}} \
    [lmap bterm [$block getBTerms] { expr {[string match req_* [$bterm getName]] ? $bterm : [continue]} }]] {
  set buffer ""
  if {[$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    # A reserved bit that nothing reads has no buffer
    if {![llength [[$bterm getNet] getITerms]]} continue
    error "global_place: request port [$bterm getName] has no port buffer"
  }
  set width [[$buffer getMaster] getWidth]
  set box [$bterm getBBox]
  lassign [nearest_row_point [$box xCenter] [$box yCenter] $width] column row_y
  for {set step 0} {$step < 200} {incr step} {
    set left [expr {$column - $step * $width}]
    if {![in_row $left $row_y $width]} continue
    set free 1
    foreach interval [expr {[dict exists $request_taken $row_y] ? [dict get $request_taken $row_y] : {}}] {
      if {$left < [lindex $interval 1] && $left + $width > [lindex $interval 0]} { set free 0; break }
    }
    if {$free} break
  }
  dict lappend request_taken $row_y [list $left [expr {$left + $width}]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      $buffer setOrient [$row getOrient]
      break
    }
  }
  $buffer setLocation $left $row_y
  $buffer setPlacementStatus FIRM
  lappend request_buffers $buffer
}
if {![llength $request_buffers]} {
  error "global_place: found no request port buffer"
}
puts "global_place: set the request port's [llength $request_buffers] buffers beside its pins"


# Hold each slice's spine stage beside the slice
# A slice port has half the period outside the slice, so the top's register at each end of it must stand beside
# the slice's pins (specification, "Slice port budgets"). The spine's per-slice flags and the relays that return
# a slice's status to the hub have their other ends at the hub, and the placer set them there: slice 4's
# bist_fail crossed the L to its relay within the slice port's share (-349.2 ps, run top-route-14). A register
# whose output reaches the pins of one slice alone, or whose data comes from the pins of one slice alone, is held
# beside those pins while the placer runs. Buffers and inverters are looked through, and a gate on the way only
# counts its inputs from nets of a few loads, so that the synchronous reset's tree does not count as a source.
# The long leg's slices, whose pins face the spine, are served, and s7, whose pins face the top edge of the short
# leg 546 um from the spine. Under the stock tree the short leg's slices were left out, since registers held there
# spread that tree's groups over the whole L (798 to 1,656 ps against 618 to 870 ps, with 879 pad buffers, run
# top-route-15); the designed trunk has a line in each region of the short leg. On extracted wires s7's done flag,
# with its relay at the hub, crossed the short leg within the slice port's share (-111.1 ps, run top-route-18),
# while s5's and s6's ports met. s7's registers are held halfway between its pins and the spine, in the s5/s6
# channel: beside its pins, the relays' other side had to cross the 560 um of the short leg to the hub within one
# cycle, with buffers only in the channels (credit return -233.0 ps, done relay -183.2 ps on the placement's
# estimate, run top-route-19). s5's and s6's registers, held halfway as well, stood in the s0/s5 channel's
# lowest rows, where the global router's incremental update during repair then left an edge's usage below zero
# (GRT-0228, run top-route-19).
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc is_register {inst} {
  expr {[[$inst getMaster] isSequential]}
}
proc slice_loads {net slices_var others_var} {
  upvar $slices_var slices $others_var others
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set slices [$inst getName] [$load getAvgXY]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          slice_loads [$output getNet] slices others
        }
      }
    } else {
      incr others
    }
  }
  if {[llength [$net getBTerms]]} { incr others }
}
proc tree_loads {net} {
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [tree_loads [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
    set input {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set input [$pin getNet] }
    }
    if {$input eq ""} break
    set net $input
  }
  return $net
}
proc slice_sources {net gates slices_var others_var} {
  upvar $slices_var slices $others_var others
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    incr others
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set slices [$inst getName] [$driver getAvgXY]
    return
  }
  if {[is_register $inst] || (![is_repeater $inst] && $gates == 0)} {
    incr others
    return
  }
  set gates [expr {[is_repeater $inst] ? $gates : $gates - 1}]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [set source [$input getNet]] eq "NULL"} continue
    if {[tree_loads [tree_root $source]] > 32} continue
    slice_sources $source $gates slices others
  }
}
set slice_names {}
set short_leg {}
set served {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_names [$inst getName]
    if {[[$inst getBBox] yMin] > [tcl::mathfunc::min {*}$slice_bottom]} {
      lappend short_leg [$inst getName]
    }
    if {[[$inst getBBox] yMin] == [tcl::mathfunc::min {*}$slice_bottom] || \
        [[$inst getBBox] yMin] == [tcl::mathfunc::max {*}$slice_bottom]} {
      lappend served [$inst getName]
    }
  }
}
set spine_middle [expr {$spine_top / 2}]
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_register $inst]} continue
  set slices {}
  set others 0
  set output [$inst findITerm Q]
  if {$output eq "NULL"} { set output [$inst findITerm QN] }
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    slice_loads [$output getNet] slices others
  }
  if {[dict size $slices] != 1 || $others} {
    set slices {}
    set others 0
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      slice_sources [$data getNet] 1 slices others
    }
  }
  if {[dict size $slices] == 1 && !$others && [lindex [dict keys $slices] 0] in $served} {
    lassign [lrange [lindex [dict values $slices] 0] 1 2] x y
    if {[lindex [dict keys $slices] 0] in $short_leg} {
      set y [expr {($y + $spine_middle) / 2}]
    }
    lappend stages [list $inst [dict keys $slices] $x $y]
  }
}
if {[llength $stages] < [llength $served]} {
  error "global_place: found only [llength $stages] registers that face a single slice"
}

# Set each at its point, side by side where they meet
set taken {}
foreach stage $stages {
  lassign $stage inst slice x y
  set width [[$inst getMaster] getWidth]
  lassign [nearest_row_point $x $y $width] column row_y
  set offsets {0}
  for {set step 1} {$step < 40} {incr step} { lappend offsets [expr {$step * $width}] [expr {-$step * $width}] }
  foreach offset $offsets {
    set left [expr {$column + $offset}]
    if {![in_row $left $row_y $width]} continue
    set free 1
    foreach interval [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
      if {$left < [lindex $interval 1] && $left + $width > [lindex $interval 0]} { set free 0; break }
    }
    if {$free} break
  }
  dict lappend taken $row_y [list $left [expr {$left + $width}]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}
puts "global_place: set [llength $stages] registers that face a single slice beside its pins"

# Hold the BIST controller's status stage at the foot of the short leg
# The register stage after the relays of the slices' busy and fail flags has its loads in the BIST sequence at the
# spine's left end. Left to the placer, its fail bits went with the held fail word up the short leg, 780 um from
# s4's relay at the long leg's far end (-118.9 ps after the tree's repair, run top-route-20). The stage is held
# on the spine below the short leg's right edge, the point of the spine nearest to both legs.
set short_leg_right [tcl::mathfunc::min {*}[lmap name $short_leg { [[$block findInst $name] getBBox] xMax }]]
set status_x [expr {$short_leg_right - round(6 * $units)}]
set status_stage {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bist_ctrl\.(all_idle|fail_seen\[\d+\])_reg$} [string map {\\ {}} [$inst getName]]]} {
    lappend status_stage $inst
  }
}
if {[llength $status_stage] != [llength $slice_names] + 1} {
  error "global_place: found [llength $status_stage] of the BIST status stage's [expr {[llength $slice_names] + 1}] registers"
}
# A slice without a relay feeds its stage register from its pins, and that register is held beside them above.
set status_stage [lmap inst $status_stage { expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : $inst} }]
foreach inst $status_stage {
  set width [[$inst getMaster] getWidth]
  lassign [nearest_row_point $status_x $spine_middle $width] column row_y
  set offsets {0}
  for {set step 1} {$step < 40} {incr step} { lappend offsets [expr {$step * $width}] [expr {-$step * $width}] }
  foreach offset $offsets {
    set left [expr {$column + $offset}]
    if {![in_row $left $row_y $width]} continue
    set free 1
    foreach interval [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
      if {$left < [lindex $interval 1] && $left + $width > [lindex $interval 0]} { set free 0; break }
    }
    if {$free} break
  }
  dict lappend taken $row_y [list $left [expr {$left + $width}]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}
puts [format "global_place: set the BIST status stage's %d registers on the spine at x %.1f um" \
  [llength $status_stage] [expr {$status_x / double($units)}]]

# Hold the core's reset synchronizers at the same point
# The synchronized core reset is a synchronous reset of registers over the whole L, and its path from the
# synchronizer has one cycle. Left to the placer, both core-domain synchronizers stood at the short leg's left
# edge in the s5/s6 channel, 918 um from the result buffer at the long leg's far end, and that path missed by
# 174.2 ps on the extracted wires (run top-route-20). From the spine below the short leg's right edge the far
# ends of both legs lie about 630 um away.
set reset_syncs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(core_reset|fabric_reset_clk)\.(first|second)_stage_reg$} [string map {\\ {}} [$inst getName]]]} {
    lappend reset_syncs $inst
  }
}
if {[llength $reset_syncs] != 4} {
  error "global_place: found [llength $reset_syncs] of the core domain's 4 reset synchronizer registers"
}
foreach inst $reset_syncs {
  set width [[$inst getMaster] getWidth]
  lassign [nearest_row_point $status_x $spine_middle $width] column row_y
  set offsets {0}
  for {set step 1} {$step < 60} {incr step} { lappend offsets [expr {$step * $width}] [expr {-$step * $width}] }
  foreach offset $offsets {
    set left [expr {$column + $offset}]
    if {![in_row $left $row_y $width]} continue
    set free 1
    foreach interval [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
      if {$left < [lindex $interval 1] && $left + $width > [lindex $interval 0]} { set free 0; break }
    }
    if {$free} break
  }
  dict lappend taken $row_y [list $left [expr {$left + $width}]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}
puts "global_place: set the core domain's [llength $reset_syncs] reset synchronizer registers beside them"

# Place for timing, with the slices fixed and the blockages over them
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# Release the held cells to legalization
foreach pin $pins {
  lassign $pin x buffer loads
  foreach inst [concat [list $buffer] $loads] {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $handshake {
  $inst setPlacementStatus PLACED
}
foreach inst $request_buffers {
  $inst setPlacementStatus PLACED
}
foreach stage $stages {
  [lindex $stage 0] setPlacementStatus PLACED
}
foreach inst $status_stage {
  $inst setPlacementStatus PLACED
}
foreach inst $reset_syncs {
  $inst setPlacementStatus PLACED
}

# Move the cells that the placer left outside the rows
# The placer stops with about a tenth of the cell area still on blocked ground, and the buses that join both legs
# cluster in the L1's notch, where no row is. The legalizer searches only near each cell and then drops it up to
# 300 um away (run top-place-02). Each such cell goes instead to the median of the pins it connects to, moved to
# the nearest row, so that a bus that joins both legs lands beside the inner corner, where a route between the
# legs passes anyway.
lassign [move_stranded_cells connections] count mean
puts [format "global_place: moved %d cells from blocked ground to rows near their connections, %.1f um on average" \
  $count $mean]

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT)
puts "global_place: wrote $::env(STAGE_OUTPUT)"
