source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

# ROUTING LAYERS AND WIRES
# A partition routes to M6 and the tile to M7. Clock wires are estimated on M5, where the tree is routed, in place of the platform's mean of all layers.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_wire_rc -clock -layer M5

# CELLS
# From here on SLVT may be used by timing repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CLOCK TREE
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
} else {
  clock_tree_synthesis -sink_clustering_enable -balance_levels \
    -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# TIMING REPAIR
# Setup and the functional hold are repaired in the functional mode. Shift hold is then repaired with
# scan_en and test_mode held at 1 as in the shift mode's SDC; hold does not depend on the period. Both
# corners are loaded, so hold is repaired at the fast one.
# At the tile, setup repair after the trunk ran for over an hour and was still at -174 ps after 240
# iterations with -max_iterations set to 60, so a level can leave setup to the ECO stage (CTS_SETUP_REPAIR=0).
repair_design
if {![info exists ::env(CTS_SETUP_REPAIR)] || $::env(CTS_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 10 -repair_tns 100
}
# Hold repair may use the kit's hold buffers (HB*xp67), which the platform's dont-use list bars. At the
# tile they took hold repair from 4,833 buffers to 3,407, and legalization then found room in the cross.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_OUT)

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_design_area

