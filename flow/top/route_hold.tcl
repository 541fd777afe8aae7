# Setup and hold repair on the routed top
# As the slice flow's stage, with each new buffer moved to the nearest row before legalization: repair puts a
# buffer beside the pin it serves, and a slice's pins lie inside its placement blockage. Violations that remain
# are listed in the report and left to sign-off, as in the top's detailed routing.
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

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Rename nets that share a cell's name
# The tree's stage named each branch net after its branch buffer, which a Verilog netlist cannot hold: sign-off's
# netlist reader stopped on the first of 68 such names (run top-route-02).
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $cells [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "route_hold: $renamed nets renamed apart from their cells"

# Keep the routed top when setup and hold are met at every corner
# As in the slice's stage: repair beside routed cells can leave a neighbour's pin without an access point
# (DRT-1231, the slice's run route-07), so only a real miss is repaired.
set hold [worst_slack -min]
if {$hold >= 0 && [worst_slack -max] >= 0} {
  puts [format "route_hold: setup and hold met on the routed wires, worst hold %.1f ps, nothing repaired" $hold]
  write_db $::env(STAGE_OUTPUT)
  exit
}

# Keep the routed top as it is where the run turns repair off
# A route cut short (TOP_ROUTE_ITERATIONS) can turn it off to reach sign-off sooner: on the two-round route of
# top-route-07 repair worked through 270 of 4,619 failing endpoints in ten minutes (top-route-09).
if {!$::env(HOLD_REPAIR)} {
  puts [format "route_hold: hold repair is off in this run, worst %.1f ps left to sign-off" $hold]
  write_db $::env(STAGE_OUTPUT)
  exit
}

# Note the cells before repair
set before [eco_cells]

# Repair setup on the extracted wires
# On the extracted wires of the routed top, setup at SS came to -111.1 ps where the global routes' repair had left
# -50.5 ps, the normalizer's multiplier stages among the worst at -46.7 ps (run top-route-18). Repair sizes and
# buffers here, ahead of the hold chains, which then keep within the repaired setup slack. Resized and new cells
# are legalized and routed with the hold buffers.
source [file dirname [info script]]/route_resources.tcl
global_route -start_incremental
eco_start_legalizer

# Repair slew and load on the extracted wires
# Repair before routing sees the placement's estimates, and on top-route-19's extracted wires sign-off found 434
# pins over the slew limit, most of them repeaters on long wires (run top-signoff-03).
if {[catch {repair_design -verbose} message]} {
  puts "route_hold: electrical repair stopped: $message"
}

# Repair setup by sizing first, then with buffers
# With buffering, repair stopped at the first net that the incremental route could not join (RSZ-0074, runs
# top-route-18 and -19), with the normalizer's stages still 45 ps short. Sizing alone changes no net, so it runs
# to its end first. Repair that stops keeps what it has done, and the stage goes on. Pins are not swapped, since
# only new and resized cells have their nets routed again.
if {[worst_slack -max] < 0 && [catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) \
    -repair_tns $::env(REPAIR_TNS_PCT) -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose} message]} {
  puts "route_hold: setup repair by sizing stopped: $message"
}
report_worst_slack -max
if {[worst_slack -max] < 0 && [catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) \
    -repair_tns $::env(REPAIR_TNS_PCT) -skip_gate_cloning -skip_pin_swap -verbose} message]} {
  puts "route_hold: setup repair stopped: $message"
}
report_worst_slack -max

# Put hold delay chains ahead of the failing endpoints
# repair_timing -hold mended one or two endpoints a pass on the top, about 30 s a pass, against about 2,000
# failing endpoints (run top-route-14). Each failing endpoint gets a chain of delay cells instead, sized from its
# hold slack and kept within its setup slack, every endpoint of a round at once. The new nets count as ideal
# wires until they are routed. What setup leaves short goes to repair_timing, which can put its buffers on the
# short path's own branch.
source [file dirname [info script]]/hold_chains.tcl

set hold_cells 0
for {set round 1} {$round <= $::env(HOLD_ROUNDS)} {incr round} {
  set failures [hold_failures $::env(HOLD_MARGIN_PS)]
  if {![llength $failures]} break
  lassign [insert_hold_chains $failures $::env(HOLD_CELLS) $::env(HOLD_MARGIN_PS) $::env(SETUP_MARGIN_PS) \
    hold_chain] served inserted limited
  puts [format "route_hold: round %d: %d endpoints below the margin, %d served with %d cells, %d left short by setup" \
    $round [llength $failures] $served $inserted $limited]
}
report_worst_slack -min
report_worst_slack -max

# Repair what the chains left
# Hold repair stops at its buffer limit (RSZ-0060), so the stage goes on with the buffers placed so far and the
# misses stay in the reports.
if {[worst_slack -min] < 0 && [catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PCT) -max_repairs_per_pass $::env(HOLD_REPAIRS_PER_PASS) -verbose} message]} {
  puts "route_hold: hold repair stopped: $message"
}

# Take the nets of the earlier routes' last violations
# The detailed route can end with a violation that its last rounds no longer move: top-route-20's ended after its
# 64 rounds with one M6 short between a fill bit and a VDD pin of s5. Each signal net that the detailed route's or
# the balance stage's report names is routed again here with the changed nets.
set flagged {}
foreach report [list $reports/route_drc.rpt $reports/route_balance_drc.rpt] {
  if {![file exists $report]} continue
  set file [open $report]
  foreach {whole name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $flagged $net] < 0} {
      lappend flagged $net
    }
  }
  close $file
}
puts "route_hold: [llength $flagged] nets named in the earlier routes' violations routed again:\
  [lmap net $flagged { $net getName }]"

# Legalize the new buffers alone, and route them and the nets beside them
set added [eco_legalize $before route_hold]
eco_rip $added $flagged route_hold hold
eco_route hold route_hold

write_db $::env(STAGE_OUTPUT)
puts "route_hold: wrote $::env(STAGE_OUTPUT)"
