source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ROUTING LAYERS AND WIRES
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CAPACITY
# M2 carries the cells' pin access and the rails' vias, so it keeps more of its tracks free than the
# layers above.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M6 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/6_1_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# Setup and hold in the functional mode, then shift hold with scan_en and test_mode held at 1, as after
# the tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/6_1_congestion_incremental.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_worst_slack -max -corner $corner -digits 1
  report_worst_slack -min -corner $corner -digits 1
}
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(STAGE_OUT)
write_guides [file rootname $::env(STAGE_OUT)].guide
