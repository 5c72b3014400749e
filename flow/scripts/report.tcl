source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_setup -verbose

# AREA AND CELLS
report_design_area
set total 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
}
puts [format "cells %d flops %d slvt %d (%.1f%%)" $total $flops $slvt [expr {100.0 * $slvt / max($total, 1)}]]
write_def $::env(STAGE_OUT)
