# Top clock balance on the extracted routed wires
# The balance stage hangs the sinks on their lines by the global routes' estimates. On the extracted wires of the
# routed top those estimates were off by region: the far end of the long leg's 1,868 registers came 25 ps earlier
# than estimated, the slices 13 ps later, and 1,950 of 8,060 registers landed more than 30 ps from the slices'
# mean against 272 on the estimates (run top-route-18). The stage measures every hung pin on the extracted
# wires, hangs each again on the step of its line that its registers need, and routes the changed nets. It loads
# the slow corner alone, as the other balance stages do.
source $::env(FLOW_SCRIPTS)/load.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]
source [file dirname [info script]]/rows.tcl
source [file dirname [info script]]/clock_groups.tcl
source [file dirname [info script]]/route_eco.tcl
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set slice_latency [slice_latency $::env(SLICE_SLOW_LIB)]
set line_master [$db findMaster $::env(CLOCK_LINE_BUFFER)]
set lines [region_lines]
lassign [report_balance route_balance "extracted"] groups slice_mean

# Write each group's mean arrival and each hung pin's step and needs before the change
set file [open $::env(STAGE_REPORTS)/route_balance.txt w]
puts $file [format "slice_mean_ps %.1f" $slice_mean]
dict for {group mean} [group_means $groups] {
  puts $file [format "group %s registers %d mean %.1f" [expr {$group eq "port" ? "port" : [get_full_name [sta_pin $group]]}] \
    [llength [dict get $groups $group]] $mean]
}
foreach entry [hung_pins $lines] {
  lassign $entry region step iterm
  lassign [hung_delays $iterm] below wire
  puts $file [format "hung %s/%s region %d step %d at %.1f wire %.1f below %.1f" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $region $step [arrival [sta_pin $iterm]] $wire $below]
}
close $file

# Hang the pins again, and note the nets whose pins change
set nets_before {}
foreach entry [hung_pins $lines] {
  set iterm [lindex $entry 2]
  dict set nets_before $iterm [$iterm getNet]
}
set before [eco_cells]
source [file dirname [info script]]/route_resources.tcl
global_route -start_incremental
eco_start_legalizer
lassign [hang_by_arrival $lines] target moved lines
puts [format "route_balance: target %.1f ps, %d sinks hung again" $target $moved]
set changed {}
dict for {iterm net} $nets_before {
  if {[$iterm getNet] ne $net} {
    lappend changed $net [$iterm getNet]
  }
}

# Legalize any line buffer that a line needed, and route the changed nets
set added [eco_legalize $before route_balance]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend changed [$iterm getNet] }
  }
}
if {[llength $changed] || [llength $added]} {
  eco_rip $added $changed route_balance balance
  eco_route balance route_balance
} else {
  global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
}

write_db $::env(STAGE_OUTPUT)
puts "route_balance: wrote $::env(STAGE_OUTPUT)"
