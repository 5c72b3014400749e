source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

# TIMING
# Setup and hold at SS in the functional mode, with the SDC's derates and uncertainties, on wires
# estimated from the placement.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONSTRAINTS
# An unconstrained endpoint or an unclocked register fails the stage.
set setup_report [with_output_to_variable setup_findings {check_setup -verbose}]
puts $setup_findings
if {[string trim $setup_findings] ne ""} {
  error "check_setup found problems"
}

# AREA AND CELLS
report_design_area
set total 0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  incr total
  if {[regexp {^(SDFH|DFF)} $master_name]} {
    incr flops
  }
  if {[regexp {^(BUF|HB)} $master_name]} {
    incr buffers
  }
}
puts "cells $total (flops $flops, buffers $buffers)"
source $::env(PROJECT_ROOT)/checks/utilization.tcl
source $::env(PROJECT_ROOT)/checks/slvt_share.tcl
