# Top routing resources

# Route M2 to M7, the clock on M4 to M7
# The specification gives the top M1 to M7, and M1 holds only the cells' own pins. M8 and M9 carry only power.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# Derate M7 less
# The top's M7 runs straight over the slices, with no cells below and no pins but the fill port's, so the
# adjustment kept for pin access on the lower layers only hid tracks there.
set_global_routing_layer_adjustment M7 $::env(TOP_M7_ADJUSTMENT)

# Leave M2 to M6 over the slices to the slices
# The abstract clears each of the slice's M6 supply straps by 0.32 um on both sides, and the global router
# counted those slots as horizontal tracks. The fill bus turned in them over s1, and detailed routing left 549
# M6 shorts and 303 M6 spacing markers against the straps there (run top-route-10). The abstract's covers also
# stop at the slice's core, 1.08 um inside its edge, and the router ran fill bits along that margin on M3 and M4,
# over s1 where nothing of the top may turn (225 units of overflow over s1, run top-route-11). Only a band of
# 1.2 um along the slice's pin edge keeps its lower layers, so that the top reaches the pins.
# On the edge across from the pins the blocked region reaches a tile of the router (0.57 um) past the slice.
# Without it the router dropped nets from M7 through M6 to M3 in its last row of tiles over the slice and left
# that row on M3 into the channel, through the slice's top strap: 281 M6 shorts over s5's top edge, and more over
# s6 and at the fill pins over s1, after the detailed route's second iteration (run top-route-16).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band [expr {round(1.2 * $units)}]
set margin [expr {round(0.6 * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : [[$iterm getBBox] yCenter]}
  }]
  set pin_y [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set low [$box yMin]
  set high [$box yMax]
  if {$pin_y < ($low + $high) / 2} {
    set low [expr {$low + $band}]
    set high [expr {$high + $margin}]
    set m6 [list [$box yMin] $high]
  } else {
    set high [expr {$high - $band}]
    set low [expr {$low - $margin}]
    set m6 [list $low [$box yMax]]
  }
  set region [lmap value [list [$box xMin] $low [$box xMax] $high] { expr {$value / double($units)} }]
  foreach layer {M2 M3 M4 M5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [lindex $m6 0] [$box xMax] [lindex $m6 1]] \
    { expr {$value / double($units)} }] -layer M6 -adjustment 1.0

  # Close the gap to the slice beside it as well
  # The gaps between the long leg's slices (6 um) have no rows, and the router ran long vertical nets down them
  # on M3 and M5 instead of over the slices on M7: 20 fill bits took 130 um of M3 down the gap between s1 and s2,
  # 30 fF and 4.6 kohm against 15 fF and 1.8 kohm on M7, and 337 to 424 ps of slew at their input buffers
  # against the 320 ps limit (sign-off run of top-route-22). Only the pin band stays open, as over the slices.
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {$gap <= 0 || $gap > 12 * $units || [$other_box yMin] != [$box yMin]} continue
    set gap_region [lmap value [list [$box xMax] $low [$other_box xMin] $high] { expr {$value / double($units)} }]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $gap_region -layer $layer -adjustment 1.0
    }
  }
}
