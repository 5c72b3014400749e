# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# One corner a session, slow unless the stage asks for another. Stages that repair hold load both.
if {[info exists ::env(BOTH_CORNERS)]} {
  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : $::env(LIBS_SLOW)}] {
    read_liberty $lib
  }
}
set_thread_count $::env(THREADS)

# DESIGN
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
# Once the tree is built, the port budgets count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
