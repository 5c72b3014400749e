source $::env(FLOW_SCRIPTS)/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, under its own name, so that
# registers keep their names for equivalence. The reset synchronizers' DFFASRHQN cells have no scan twin
# and stay off the chains. Until the chains are stitched after placement, SI takes the flop's own QN, which
# keeps the placer free of a net across all flops.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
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
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# LEFTOVER FLOPS
set leftover {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]} {
    lappend leftover "[$inst getName] ($master_name)"
  }
}
if {[llength $leftover] > 0} {
  error "flops without a scan twin: [join [lrange $leftover 0 9] {, }]"
}
puts "scan: $swapped flops replaced"

# The supply rules of the power grid stage are kept in the database and reapplied to the new flops.
global_connect
write_db $::env(STAGE_OUT)
