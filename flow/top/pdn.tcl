# Top power grid

read_db $::env(TOP_RESULTS)/1_floorplan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bumps form an array of 16 um pads, VDD and VSS alternating. M8 and M9 carry both nets under every bump
# column and row at a 6 um pitch, VSS centred on each pad's centre and VDD 3 um past it (mod 6), so a pad covers
# three straps of its own net in each direction for VSS and two for VDD. At an 8 um pitch, two straps each, VSS
# dropped 2.15% over s7 against the top's 1.9% (run top-signoff-03). On the early analysis of the same floorplan
# the 6 um pitch took the worst VSS drop from 10.2 to 8.0 mV and VDD's from 7.5 to 6.5 mV. Moving the bump array
# by the L's edges (first pad at 14, 46 um, three columns in the short leg) gained 0.3 mV on VSS and 1.0 mV on
# VDD, so the array stays. Straps wider than 1.6 um stay off, since 1.6 um is what the deck has passed (run
# top-ir-02).
set mesh_pitch 6.0
set mesh_width 1.6
set mesh_gap [expr {$mesh_pitch / 2 - $mesh_width}]
lassign $::env(TOP_BUMP_ORIGIN) bump_x bump_y
if {fmod($::env(TOP_BUMP_PITCH), $mesh_pitch) != 0} {
  error "the bump pitch $::env(TOP_BUMP_PITCH) um is no multiple of the $mesh_pitch um mesh"
}
set core [$block getCoreArea]
set mesh_x [expr {fmod($bump_x - $mesh_width / 2 - [$core xMin] / double($units) + $mesh_pitch, $mesh_pitch)}]
set mesh_y [expr {fmod($bump_y - $mesh_width / 2 - [$core yMin] / double($units) + $mesh_pitch, $mesh_pitch)}]

# Find the vertical channels between long-leg slices, where the rows are shortest
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend slices $inst }
}
set bottoms [lsort -integer -unique [lmap inst $slices { [$inst getBBox] yMin }]]
set lowest [lindex $bottoms 0]
set edges {}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMin] == $lowest} { lappend edges [list [$box xMin] [$box xMax]] }
}
set edges [lsort -integer -index 0 $edges]
set windows {}
set halo [expr {round($::env(TOP_SLICE_HALO) * $units)}]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  # Rows start a halo away from a slice, where tapcell cut them
  set low [expr {[lindex $left 1] + $halo}]
  set high [expr {[lindex $right 0] - $halo}]

  # Count only a channel that still holds rows across the slices' height
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $low && [$box xMax] <= $high && [$box yMin] >= $lowest} { incr rows }
  }
  if {$rows > 0} { lappend windows [list $low $high] }
}
puts "pdn: [llength $windows] vertical channels with rows between the long leg's slices"

# M7 straps run over everything, VSS and VDD 5.4 um apart and centred on M7 tracks. Choose their phase so that
# every vertical channel that holds rows gets one strap of each net across them; otherwise those rails would
# float. With no such channel, the first strap stands half a step inside the die's left edge.
set strap_width 0.544
set strap_step [expr {round(5.4 * $units)}]
set strap_span [expr {round($strap_width * $units)}]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set track [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set best_offset -1
set best_margin -1
for {set centre [lindex $tracks 0]} {$centre < $strap_step} {incr centre $track} {
  if {[llength $windows]} {
    set margin $strap_step
    set edge [expr {$centre - $strap_span / 2}]
    foreach window $windows {
      lassign $window low high
      set first [expr {$low + (($edge - $low) % $strap_step + $strap_step) % $strap_step}]
      set second_end [expr {$first + $strap_step + $strap_span}]
      set margin [expr {min($margin, $high - $second_end)}]
    }
  } else {
    set margin [expr {$strap_step - abs($centre - $strap_step / 2)}]
  }
  if {$margin > $best_margin} {
    set best_margin $margin
    set best_offset $centre
  }
}
if {$best_margin < 0} {
  error "no M7 phase puts both nets in every vertical channel"
}
set strap_offset [expr {$best_offset / double($units)}]
if {[llength $windows]} {
  puts [format "pdn: M7 straps centred at %.3f um mod 5.4, %.3f um clear of the channel rows' ends" $strap_offset \
    [expr {$best_margin / double($units)}]]
} else {
  puts [format "pdn: M7 straps centred at %.3f um mod 5.4" $strap_offset]
}

# Draw the top grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing [expr {5.4 - $strap_width}] -pitch 10.8 \
  -offset $strap_offset -starts_with GROUND

# Add a strap at each edge where rows end far from a strap of one net
# The cells at the ends of the rows draw their current along the M1 and M2 rails alone up to the first strap of
# each net. The top's worst VDD drop was a clock buffer 0.5 um from the die's left edge, with the first VDD strap
# 7.15 um away (runs top-signoff-02 and checks-03). Each net gets a strap of its own 1 to 2.5 um inside any
# vertical edge of the rows whose nearest strap of that net inside it stands more than 3 um away.
set edges_x {}
foreach row [$block getRows] {
  lappend edges_x [[$row getBBox] xMin] [[$row getBBox] xMax]
}
set left_edge [tcl::mathfunc::min {*}$edges_x]
set edges_x [list $left_edge {*}[lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] xMax }]]]
set strap_centres {}
foreach net {VSS VDD} phase {0 1} {
  set first [expr {round($strap_offset * $units) + $phase * $strap_step}]
  dict set strap_centres $net [list $first [expr {2 * $strap_step}]]
}
proc strap_distance {x net {side 0}} {
  global strap_centres
  lassign [dict get $strap_centres $net] first pitch
  set index [expr {$side > 0 ? int(ceil(double($x - $first) / $pitch)) : $side < 0 ? \
    int(floor(double($x - $first) / $pitch)) : round(double($x - $first) / $pitch)}]
  expr {abs($x - ($first + $index * $pitch))}
}
set edge_straps 0
foreach edge $edges_x {
  set inward [expr {$edge == $left_edge ? 1 : -1}]
  foreach net {VDD VSS} other {VSS VDD} {
    if {[strap_distance $edge $net $inward] <= round(3.0 * $units)} continue

    # Take the first track from 1 um inward that clears the other net's straps
    set found 0
    foreach depth {1.0 1.5 2.0 2.5} {
      set centre [expr {$edge + $inward * round($depth * $units)}]
      set centre [expr {[lindex $tracks 0] + round(double($centre - [lindex $tracks 0]) / $track) * $track}]
      if {[strap_distance $centre $other] >= $strap_span + round(0.5 * $units)} {
        set found 1
        break
      }
    }
    if {!$found} {
      error [format "pdn: no room for a %s strap inside x %.3f um" $net [expr {$edge / double($units)}]]
    }
    add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch [expr {10 * [[$block getDieArea] dx] / double($units)}] \
      -offset [expr {($centre - [[$block getCoreArea] xMin]) / double($units)}] -nets $net
    puts [format "pdn: %s edge strap centred at %.3f um, inside x %.3f um" $net [expr {$centre / double($units)}] \
      [expr {$edge / double($units)}]]
    incr edge_straps
  }
}
puts "pdn: $edge_straps edge straps on M7"

add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $mesh_y \
  -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $mesh_x \
  -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}

# The kit's deck wants 45 nm between V6 cuts, and pdngen draws them 34 nm apart.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# Wider V8 arrays fail the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins from the M7 straps
define_pdn_grid -name slice -macro -cells tfu_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check that every rail reaches the mesh
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $::env(TOP_RESULTS)/2_pdn.odb
puts "pdn: wrote $::env(TOP_RESULTS)/2_pdn.odb"
