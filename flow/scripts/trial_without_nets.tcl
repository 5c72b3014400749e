source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

# NETS OF THE NOC BRIDGE
# A trial of what a change of the plan would give: the bridge's nets to the switch (port), to the NoC pins
# and other units (pins), both, or the switch's nets into the bridge alone (resp) are cut from a copy of a
# scanned database before it is placed again. Clock, reset and scan nets stay. The result is never a
# design: the cut inputs float.
set mode $::env(CUT_MODE)
set cut {}
set counts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[regexp {clk|rst|scan|test_mode} [$net getName]]} continue
  set bridge 0
  set switch 0
  set other 0
  set switch_driver 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match u_noc_bridge* $name]} {
      incr bridge
    } elseif {[string match u_switch* $name]} {
      incr switch
      if {[$iterm isOutputSignal]} {
        set switch_driver 1
      }
    } else {
      incr other
    }
  }
  if {$bridge == 0 || [llength [$net getITerms]] + [llength [$net getBTerms]] == $bridge} continue
  if {$switch > 0 && $other == 0 && [llength [$net getBTerms]] == 0} {
    set class port
  } elseif {$switch == 0} {
    set class pins
  } else {
    set class mixed
  }
  dict incr counts $class
  if {$mode eq $class || $mode eq "both" || ($mode eq "resp" && $class eq "port" && $switch_driver)} {
    lappend cut $net
  }
}
puts "bridge nets: $counts"

# CUT
# Input pins lose their loads, output pins move to a net of their own, and the bridge keeps its side of
# every other net, so that scan stitching still finds each flop's output net.
set spare_net 0
foreach net $cut {
  set terms [$net getBTerms]
  if {[llength $terms] && [[lindex $terms 0] getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match u_noc_bridge* [[$iterm getInst] getName]]} {
      $iterm disconnect
    }
  }
  foreach term $terms {
    $term disconnect
    $term connect [odb::dbNet_create $block trial_net_[incr spare_net]]
  }
}
puts "cut [llength $cut] nets ($mode)"
write_db $::env(STAGE_OUT)
