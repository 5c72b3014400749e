source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# CLOCK NET RULES
# The tree builder gives its trunk nets double spacing. With 674 such nets the partition's global route
# dropped the rule net by net over rounds of 50 extra iterations and did not converge in an hour; with the
# default rule from the start its overflow was 540 after ten iterations, which detailed routing clears.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ROUTING LAYERS AND WIRES
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
# The global router withholds a free top layer wherever the layer under it is obstructed, so at the tile it
# kept the top off M7 over the partitions. M8 joins the range with no capacity (M7 resources rose from
# 760,189 to 2,772,780), and the range is reset before the guides are written.
if {$::env(TOP_LAYER) eq "M7"} {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M8 1.0
}
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CAPACITY
# M2 carries the cells' pin access and the rails' vias, so it keeps more of its tracks free than the
# layers above.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(TOP_LAYER) 0.25

# GLOBAL ROUTE
# A level may be routed with its overflow left in (ALLOW_CONGESTION), so that a first pass reaches a GDS
# and a whole sign-off report; the overflow then stands in the report and in the log.
pin_access
set congestion_args {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion_args -allow_congestion
}
global_route -congestion_iterations 10 -congestion_report_file $::env(BUILD_DIR)/6_1_congestion.rpt -verbose \
  {*}$congestion_args

# REPAIR ON ROUTED WIRES
# Setup and hold in the functional mode, then shift hold with scan_en and test_mode held at 1, as after
# the tree. A level may leave this repair out (GRT_REPAIR=0): at 62,000 instances in partition route 2 it
# made no visible progress in 40 minutes, and the repair after the tree and the ECO stage on the routed
# database stand in for it.
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/6_1_congestion_incremental.rpt \
    {*}$congestion_args
} else {
  puts "global_route: no repair on routed wires (GRT_REPAIR=0)"
}

# The kit's technology LEF has no antenna rules and the library no diode, so there is no antenna repair.
check_placement -verbose

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
write_db $::env(STAGE_OUT)
write_guides [file rootname $::env(STAGE_OUT)].guide

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

