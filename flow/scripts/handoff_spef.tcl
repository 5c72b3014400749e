source $::env(FLOW_SCRIPTS)/load.tcl

# EXTRACTION
# The kit has one set of extraction rules, so the three corners' files carry the same parasitics. Each is
# written under its corner's name, because the integration's timing reads one file per corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.spef
}
