source $::env(FLOW_SCRIPTS)/view_sdc.tcl
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# M1 to M5 are blocked over the partition's whole area. M6 is blocked only where a revision of the routed
# partition has a wire (M6_SHAPES: the files of part_m6_shapes.tcl, A0's and A1's), so that the top finds
# the 24 um strips along the spine edge and the channel edge, which the partition keeps free, and every
# other M6 track that the partition leaves free. Both revisions' wires are blocked, so that the A1 tile,
# the top of A0 with the A1 partition, has no top wire where A1's ECO routed. Without M6_SHAPES (a
# partition that is not routed yet) M6 is blocked over the whole area but the strips. M7 and above stay
# free for the top.
if {$::env(VIEW_CORNER) eq "slow"} {
  set lef_name $::env(VIEW_DIR)/lbm_part.lef
  write_abstract_lef -bloat_occupied_layers $lef_name
  set lef_file [open $lef_name]
  set lef_text [read $lef_file]
  close $lef_file
  set die [$block getDieArea]
  set strip_x [expr {([$die xMax] - round(24.0 * $dbu)) / double($dbu)}]
  set full_area [format {RECT  0 0 %g %g ;} [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set strip_y [expr {([$die yMax] - round(24.0 * $dbu)) / double($dbu)}]
  set kept_area [format {RECT  0 0 %g %g ;} $strip_x $strip_y]
  if {[info exists ::env(M6_SHAPES)]} {
    set wires [dict create]
    foreach shape_file $::env(M6_SHAPES) {
      set shape_channel [open $shape_file]
      foreach line [split [string trim [read $shape_channel]] "\n"] {
        if {![regexp {^\S+ \S+ \S+ \S+$} $line] || [llength [lmap value $line {
            expr {[string is double -strict $value] ? [continue] : $value}}]] > 0} {
          error "unread line in $shape_file: $line"
        }
        dict set wires $line 1
      }
      close $shape_channel
    }
    set kept_area [join [lmap rect [dict keys $wires] {format {RECT  %s ;} $rect}] "\n     "]
    puts "abstract: M6 blocked by [dict size $wires] rectangles of wiring"
  }
  set replaced [regsub "(LAYER M6 ;\\s*)[string map {. \\.} $full_area]" $lef_text "\\1$kept_area" lef_text]
  if {$replaced != 1} {
    error "the abstract has no M6 blockage over the whole partition"
  }
  set lef_file [open $lef_name w]
  puts -nonewline $lef_file $lef_text
  close $lef_file
}

# TIMING MODEL
# The routed partition is timed on its extracted wires, and the arcs start at its clock pin with no
# source latency. A trial of the tile can start from the partition's clock tree stage, whose wires are
# estimated from the placement.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lbm_part_$::env(VIEW_CORNER) -cell_name lbm_part \
  $::env(VIEW_DIR)/lbm_part_$::env(VIEW_CORNER).lib
