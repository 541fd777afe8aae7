# Static IR drop of the flat design

set work $::env(FLAT_IR_WORK)
set supply $::env(FLAT_IR_SUPPLY)

# Read the flat database without Liberty. With a Liberty file read, analyze_power_grid gave the slice alone
# 132 mV where the sign-off reads 3.1 mV on the same loads and resistances.
read_db $work/flat.odb
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# Take the kit's resistances, in kohm a micron at the layer's width, as sheet resistances and per cut
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohms]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kohms * 1e3 * [$layer getWidth] / double($units)}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohms]} {
    [$tech findLayer $name] setResistance [expr {$kohms * 1e3}]
  }
}
close $stream

# The kit gives M8 and M9 no resistance (PSM-0021), so they take M7's 0.4 ohm a square, as the sign-off does
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  puts [format "flat_ir: %s %.4f ohm" $layer [[$tech findLayer $layer] getResistance]]
}

# Set the supplies
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Load every cell with its power
set stream [open $work/loads.txt]
set count 0
set total 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name power
  set_pdnsim_inst_power -inst $name -power $power
  incr count
  set total [expr {$total + $power}]
}
close $stream
puts [format "flat_ir: loaded %d cells with %.2f mW" $count [expr {$total * 1e3}]]

# Solve each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $work/$net.voltage.csv -error_file $work/$net.error.txt
}

# Dump each rail's drop on M6, where the top feeds the slices
if {![gui::enabled]} {
  error "the drop on M6 needs the GUI's heat map: run openroad with -gui"
}
foreach net {VDD VSS} {
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer M6
  gui::set_heatmap IRDrop GridX 2
  gui::set_heatmap IRDrop GridY 2
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $work/$net.M6.csv
}
puts "flat_ir: wrote the voltages and the M6 drop maps to $work"
