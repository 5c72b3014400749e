source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
read_guides [file rootname $::env(STAGE_IN)].guide

# DETAILED ROUTE
# The seed is fixed, so a run repeats exactly at the same thread count. A level routed with overflow may
# cap the router's iterations (ROUTE_ITERATIONS), and then keeps its violations and unrouted nets for the
# sign-off report to count.
set iteration_args {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iteration_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route -output_drc $::env(BUILD_DIR)/6_route_drc.rpt -or_seed 42 -drc_report_iter_step 10 -verbose 1 \
  {*}$iteration_args

if {![design_is_routed]} {
  if {[info exists ::env(ROUTE_ITERATIONS)]} {
    puts "WARNING: unrouted nets remain after $::env(ROUTE_ITERATIONS) iterations"
  } else {
    error "unrouted nets remain"
  }
}

# The routed database is kept before fill, so that a failure there does not cost the route.
write_db [file rootname $::env(STAGE_OUT)]_unfilled.odb

# FILL
# Only fillers go in after routing, since decap cells placed over routed wires can break spacing. Each
# threshold voltage has its own implant, so a gap takes a filler of its neighbours' flavour.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
