source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL PLACEMENT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
write_db $::env(BUILD_DIR)/4_1_global_place.odb

# SCAN CHAINS
stitch_chains $block 4

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
write_db $::env(STAGE_OUT)
