# ECO on the routed top: the last timing misses and route violations after the hold stage
# The hold stage changes about 2,300 cells and routes some 15,000 nets again, and its incremental route can end
# with violations that its last rounds no longer move (100 to 130 on M6 and M7 after 22 rounds, top-route-21).
# This stage times the routed wires at every corner, repairs what misses by sizing and hold buffers alone, and
# routes again the nets that the hold stage's route left in violation, with every other wire in place.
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
