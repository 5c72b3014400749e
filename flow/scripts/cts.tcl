source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

# ROUTING LAYERS AND WIRES
# A partition routes to M6 and the tile to M7. Clock wires are estimated on M5, where the tree is routed, in place of the platform's mean of all layers.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_wire_rc -clock -layer M5

# CELLS
# From here on SLVT may be used by timing repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CLOCK TREE
set trunk [expr {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)}]
if {$trunk} {
  source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
} else {
  # The tree builder gives the SRAMs a macro tree of their own, clocked apart from the registers. Their clock
  # pins are taken off the net for the build and joined to the nearest leaf of the register tree after it.
  set sram_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm clk]
      lappend sram_clocks $pin
      $pin disconnect
    }
  }

  clock_tree_synthesis -sink_clustering_enable -balance_levels \
    -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

  # REGISTER TREE LEAVES
  # A leaf drives flops and reaches the root through buffers only, never through a clock gate.
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set drives_flops 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {!$drives_flops} continue
    set driver $inst
    while {$driver ne "NULL"} {
      set input [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
      set source [$input getFirstOutput]
      set driver [expr {$source eq "NULL" ? "NULL" : [$source getInst]}]
      if {$driver ne "NULL" && ![string match BUF* [[$driver getMaster] getName]]} break
    }
    if {$driver eq "NULL"} {
      lappend leaves [list $net {*}[lrange [$output getAvgXY] 1 2]]
    }
  }

  # Each SRAM clock pin is 25 fF, as much as fifty flops, so it hangs on the leaf through a buffer of its
  # own beside the pin. Taken onto the leaf straight, two SRAMs raised the leaf's slew past 100 ps.
  set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set index 0
  foreach pin $sram_clocks {
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
    puts "[[$pin getInst] getName] clock from [$nearest getName] by [$buffer getName], [expr {$best / [$block getDbUnitsPerMicron]}] um"
  }
}

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
# In the tile's crowded cross the clock and hold buffers may need a longer move than the default allows
# (DPL-0036).
set displacement {}
if {[info exists ::env(MAX_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(MAX_DISPLACEMENT)]
}
detailed_placement {*}$displacement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# TIMING REPAIR
# Setup and the functional hold are repaired in the functional mode. Shift hold is then repaired with
# scan_en and test_mode held at 1 as in the shift mode's SDC; hold does not depend on the period. Both
# corners are loaded, so hold is repaired at the fast one.
# At the tile, setup repair after the trunk ran for over an hour and was still at -174 ps after 240
# iterations with -max_iterations set to 60, so a level can leave setup to the ECO stage (CTS_SETUP_REPAIR=0).
source $::env(FLOW_SCRIPTS)/noc_nets.tcl
repair_design
if {![info exists ::env(CTS_SETUP_REPAIR)] || $::env(CTS_SETUP_REPAIR)} {
  repair_timing_beside_noc_nets -setup -setup_margin 10 -repair_tns 100
}
# Hold repair may use the kit's hold buffers (HB*xp67), which the platform's dont-use list bars. At the
# tile they took hold repair from 4,833 buffers to 3,407, and legalization then found room in the cross.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing_beside_noc_nets -hold -hold_margin 15 -max_buffer_percent 30
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing_beside_noc_nets -hold -hold_margin 15 -max_buffer_percent 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement {*}$displacement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_OUT)

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_design_area

