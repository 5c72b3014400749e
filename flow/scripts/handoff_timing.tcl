source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "$::env(DESIGN), mode $::env(MODE), corner $::env(VIEW_CORNER), [file normalize $::env(STAGE_IN)]"

# CONSTRAINTS AS APPLIED
# The mode's SDC is written back with the port budgets resolved to this layout's reference clock pins, so
# that it reads without the sign-off's helper script.
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp -digits 3 $::env(SDC_OUT)
}

# SETUP
if {$::env(VIEW_CORNER) eq "slow"} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout}
}

# HOLD
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1 -fields {slew cap fanout}

# ELECTRICAL AND CLOCKS
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -digits 1
report_clock_skew -digits 1
