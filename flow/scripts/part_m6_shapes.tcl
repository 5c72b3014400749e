# M6 WIRING OF A ROUTED PARTITION
# The partition routes to M6 and leaves most of that layer's tracks free: about 28% of M6 over route 7 is
# taken by its own wires and straps. Its abstract blocks M1 to M5 over the whole outline, and M6 only where
# the partition has a wire (part_views.tcl), so that the top can also route on M6 between them. This
# script writes the rectangles of the partition's M6 wiring, one "x0 y0 x1 y1" line in um each, from an
# abstract without bloat. The partition's own M6 blockages (the 24 um strips that it keeps free for the
# top) are left out, and so are its supply pins, which the abstract keeps as pins.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  lappend strips [format "%g %g %g %g" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[llength $strips] == 0} {
  error "the partition has no M6 blockage for the top's strips"
}

set detail $::env(OUT).lef
write_abstract_lef -bloat_factor 0 $detail
set lef_file [open $detail]
set section ""
set layer ""
set shapes {}
set left_out 0
while {[gets $lef_file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS {set section OBS}
    LAYER {set layer [lindex $words 1]}
    RECT {
      if {$section ne "OBS" || $layer ne "M6"} continue
      if {[llength $words] != 6} {
        error "unread rectangle in $detail: $line"
      }
      set rect [format "%g %g %g %g" {*}[lrange $words 1 4]]
      if {[lsearch -exact $strips $rect] >= 0} {
        incr left_out
        continue
      }
      lappend shapes $rect
    }
  }
}
close $lef_file
file delete $detail
if {$left_out != [llength $strips]} {
  error "the abstract shows $left_out of the partition's [llength $strips] M6 blockages"
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0 || [llength $shapes] == 0} {
  error "$routed routed nets and [llength $shapes] M6 rectangles: the database is not routed"
}
set out [open $::env(OUT) w]
puts $out [join $shapes "\n"]
close $out
puts "M6 wiring: [llength $shapes] rectangles, [llength $strips] blockages left out"
