# VIEW CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the views are written from a copy
# of the functional SDC that drives only the data inputs.
set sdc_file [open $::env(SDC_SOURCE)]
set sdc_text [read $sdc_file]
close $sdc_file
set replaced [regsub -line {^(set_driving_cell .*) \[all_inputs\]$} $sdc_text {\1 $data_inputs} sdc_text]
if {$replaced != 1} {
  error "no set_driving_cell on all inputs in $::env(SDC_SOURCE)"
}
set sdc_file [open $::env(SDC) w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file

source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# Every layer the partition uses is blocked over its whole area, except M6 in the 24 um strip along the
# spine edge, where the top turns its crossings of the spine onto M7. M7 and above stay free for the top.
if {$::env(VIEW_CORNER) eq "slow"} {
  set lef_name $::env(VIEW_DIR)/lbm_part.lef
  write_abstract_lef -bloat_occupied_layers $lef_name
  set lef_file [open $lef_name]
  set lef_text [read $lef_file]
  close $lef_file
  set die [$block getDieArea]
  set strip_x [expr {([$die xMax] - round(24.0 * $dbu)) / double($dbu)}]
  set full_area [format {RECT  0 0 %g %g ;} [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set kept_area [format {RECT  0 0 %g %g ;} $strip_x [expr {[$die yMax] / double($dbu)}]]
  set replaced [regsub "(LAYER M6 ;\\s*)[string map {. \\.} $full_area]" $lef_text "\\1$kept_area" lef_text]
  if {$replaced != 1} {
    error "the abstract has no M6 blockage over the whole partition"
  }
  set lef_file [open $lef_name w]
  puts -nonewline $lef_file $lef_text
  close $lef_file
}

# CLOCK TREE
# The placed partition has no clock tree yet, and its bare clock net would give the view about 2.5 pF on
# clk_core and over a nanosecond of insertion delay. A tree is built in this session only, so that the
# clock pin and latency of the view come close to those of the finished partition. Clock wires are
# estimated on M5, which has well under half the resistance of the platform's default.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set_propagated_clock [all_clocks]

# TIMING MODEL
# Wires are estimated from the placement, and the arcs start at the partition's clock pin with no source
# latency.
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lbm_part_$::env(VIEW_CORNER) -cell_name lbm_part \
  $::env(VIEW_DIR)/lbm_part_$::env(VIEW_CORNER).lib
