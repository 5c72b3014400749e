source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUT)]_in.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# PLACEMENT BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Slew and capacitance first, since the routed wires load the port logic more than the estimate did, then
# setup, functional hold and shift hold, as in the tree stage, on the extracted wires.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
remove_fillers

# The database holds the detailed wires but no global route, and repair_timing buffers along global routes
# (RSZ-0074 without them), so the nets are routed globally again before the incremental mode starts.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(TOP_LAYER) 0.25
global_route -congestion_iterations 10 -allow_congestion
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# WIRES OF CHANGED CELLS
# Every net on a new, resized or moved cell loses its wires, and the incremental global route gives it new
# guides. The detailed router then routes those nets and leaves the rest.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/6_3_congestion.rpt -allow_congestion

# DETAILED ROUTE AND FILL
set iteration_args {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iteration_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route -output_drc $::env(BUILD_DIR)/6_3_eco_drc.rpt -or_seed 42 -verbose 1 {*}$iteration_args
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(STAGE_OUT)
