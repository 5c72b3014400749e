source $::env(FLOW_SCRIPTS)/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, under its own name, so that
# registers keep their names for equivalence. SI is held on scan_en until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced"
write_db $::env(STAGE_OUT)
