# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# One corner a session, slow unless the stage asks for another.
foreach lib [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : $::env(LIBS_SLOW)}] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

# DESIGN
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
