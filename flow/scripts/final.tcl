source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set final [file rootname $::env(STAGE_OUT)]

# HAND-OFF FILES
# The netlist leaves out fill, taps and decaps, which have no function.
write_db $::env(STAGE_OUT)
write_def $final.def
set physical_only {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    lappend physical_only $name
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $final.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}

# TIMING ON EXTRACTED WIRES
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
