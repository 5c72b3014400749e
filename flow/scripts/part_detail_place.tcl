source $::env(FLOW_SCRIPTS)/load.tcl

# CELLS
# SLVT stays for timing repair after the clock tree, as in global placement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# REPAIR AND LEGALIZATION
# The functional SDC holds scan_en and test_mode by case analysis, and repair_design leaves such nets
# alone, so scan_en would reach its 10,000 loads unbuffered. The case analysis is lifted for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
