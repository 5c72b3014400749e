# PINS
# Switch, sequencer, scan, reset and clock pins on the spine edge, in the half nearer the middle channel, on
# M4 so that the top keeps M6 over the partition's edge.
# With a pin plan (flow/lbm_part/pin_plan.tcl, written by flow/scripts/write_pin_plan.tcl from a placed
# partition), every pin goes where the plan puts it, by name, so that the pins do not move when the netlist
# changes and a tile built on an early view of the partition stays valid. The plan must name every signal
# pin and nothing else, and put each on the east edge of this outline. Without a plan, the clock pin sits
# in the middle of the region and the pin placer orders the others by where their cells land.
set pin_block [ord::get_db_block]
set pin_die [$pin_block getDieArea]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_width [expr {[$pin_die xMax] / double($pin_dbu)}]
set pin_height [expr {[$pin_die yMax] / double($pin_dbu)}]
set pin_low [expr {$pin_height / 2.0 + 1.0}]
set pin_high [expr {$pin_height - 1.0}]
set pin_signal_names [lsort [lmap term [$pin_block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  $term getName
}]]
set pin_plan_file [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : ""}]

if {$pin_plan_file ne ""} {
  set ::pin_plan_names {}
  proc pin_plan_entry {name layer x y w h} {
    lappend ::pin_plan_names $name
    if {abs($x + $w / 2.0 - $::pin_width) > 0.001 || $y < $::pin_low - 0.1 || $y > $::pin_high + 0.1} {
      error "pin plan: $name at ($x, $y) is off the east edge's pin region of this\
        ${::pin_width} x ${::pin_height} um outline; write the plan again"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h] \
      -force_to_die_boundary
  }
  set ::pin_width $pin_width
  set ::pin_height $pin_height
  set ::pin_low $pin_low
  set ::pin_high $pin_high
  source $pin_plan_file
  set planned [lsort $::pin_plan_names]
  set missing [lmap name $pin_signal_names {expr {$name in $planned ? [continue] : $name}}]
  set extra [lmap name $planned {expr {$name in $pin_signal_names ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra] || [llength [lsort -unique $planned]] != [llength $planned]} {
    error "pin plan [file tail $pin_plan_file]: [llength $missing] pins not planned ([lrange $missing 0 4]),\
      [llength $extra] planned pins not in the netlist ([lrange $extra 0 4]),\
      [expr {[llength $planned] - [llength [lsort -unique $planned]]}] planned twice"
  }
  puts "pins: [llength $planned] placed from the pin plan [file tail $pin_plan_file]"
} else {
  set clock_y [expr {round(($pin_low + $pin_high) / 2.0 / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name clk_core -layer M4 -location [list $pin_width $clock_y] -pin_size {0.2 0.024} \
    -force_to_die_boundary
  set other_pins [lsearch -all -inline -not -exact $pin_signal_names clk_core]
  set_io_pin_constraint -region "right:$pin_low-$pin_high" -pin_names $other_pins
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0
  puts "pins: [llength $other_pins] and clk_core on the east edge, y $pin_low to $pin_high um, by the pin placer"
}
