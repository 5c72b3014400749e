# PIN REGION
# Switch, sequencer, scan, reset and clock pins on the spine edge, in the half nearer the middle channel, on
# M4 so that the top keeps M6 over the partition's edge. The clock pin is in the middle of the group.
set pin_die [[ord::get_db_block] getDieArea]
set pin_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_width [expr {[$pin_die xMax] / double($pin_dbu)}]
set pin_height [expr {[$pin_die yMax] / double($pin_dbu)}]
set pin_low [expr {$pin_height / 2.0 + 1.0}]
set pin_high [expr {$pin_height - 1.0}]
set clock_y [expr {round(($pin_low + $pin_high) / 2.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer M4 -location [list $pin_width $clock_y] -pin_size {0.2 0.024} \
  -force_to_die_boundary
set other_pins [lmap term [[ord::get_db_block] getBTerms] {
  if {[$term getName] eq "clk_core" || [$term getSigType] in {POWER GROUND}} continue
  $term getName
}]
set_io_pin_constraint -region "right:$pin_low-$pin_high" -pin_names $other_pins
puts "pins: [llength $other_pins] and clk_core on the east edge, y $pin_low to $pin_high um"
