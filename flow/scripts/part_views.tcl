source $::env(FLOW_SCRIPTS)/view_sdc.tcl
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# Every layer that the routed partition uses is blocked over its whole area, except M6 in the 24 um strips
# along the spine edge and the channel edge, which the partition keeps free for the top. M7 and above stay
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
