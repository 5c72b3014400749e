source $::env(FLOW_SCRIPTS)/view_sdc.tcl
source $::env(FLOW_SCRIPTS)/load.tcl
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)

# ABSTRACT
# Every layer that the level uses is blocked over its whole area. The top routes to M7 and carries power on
# M8 and M9, so the abstract leaves nothing above it to the chip but the bumps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}

# TIMING MODEL
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
