source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# The top routes to M7, over the partitions as well; M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7

# CELLS
# SLVT is kept for timing repair after the clock tree, as in the partition.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# DENSITY
# The top's cells live only in the rows of the spine and the channel, the cross. The target density is
# the share of the cross that they fill, plus 0.1, and at most 1.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}
set fill [expr {[cell_area] / $row_area}]
set density [format %.2f [expr {min(1.0, $fill + 0.1)}]]
puts [format "placement: cells fill %.1f%% of the cross (%.0f um2), density %s" [expr {100 * $fill}] \
  [expr {$row_area / ($dbu * $dbu)}] $density]

# UNIT REGIONS
# Each unit of the top is held to its own stretch of the cross during global placement. The links sit at
# the ends of the spine and of the channel, by their pins. Every stop stands in the spine beside the ports
# that it serves: stops 0 and 3 after the S and N links, stops 1 and 2 from the channel's middle line
# outwards, since the ports of p1, p6, p2 and p5 lie next to the channel. The NoC bridge and the sequencer
# have no room left in the spine and take the arms, the bridge in all of the west arm that link W and stop
# 1's W link input leave, from the inner end, above the NoC pins, where its port to stop 0 turns down over
# the partition's free strip, and the sequencer at the east arm's inner end. Sized at the fill below, the
# bridge's stretch left 24 um of the arm empty and held cells at 85 to 89% of its rows after the tree
# (runs/lbm_tile_place_8.rst). A stretch starts at one end of its region
# (low or high along the region's long axis), after the stretches already taken from that end, and is as
# long as the unit's cells need at the fill below. The regions are taken off after global placement, so
# that repair buffers, spares, the clock tree and the legalizer are not held to them.
source $::env(FLOW_SCRIPTS)/tile_regions.tcl
set cross [cross_regions]
lassign [dict get $cross centre] - channel_low - channel_high
set channel_middle [expr {($channel_low + $channel_high) / 2}]
lassign [dict get $cross spine_q0] x0 y0 x1
dict set cross spine_south [list $x0 $y0 $x1 $channel_middle]
lassign [dict get $cross spine_q3] x0 - x1 y1
dict set cross spine_north [list $x0 $channel_middle $x1 $y1]
lassign [region_fill $cross] region_rows
set unit_fill 0.80

# The buffers of the W and E link inputs at stops 1 and 2 stand in the arms' inner ends, where the links'
# buses arrive. An input is its buffers' flops and clock gates with the cells that feed only them.
proc lane_cells {prefix} {
  set block [ord::get_db_block]
  set unit [string range $prefix 0 [string last / $prefix]]
  set part [dict create]
  set rest {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string equal -length [string length $prefix] $prefix $name]} {
      dict set part $name 1
    } elseif {[string equal -length [string length $unit] $unit $name]} {
      lappend rest $inst
    }
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $rest {
      if {[dict exists $part [$inst getName]]} continue
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $part [[$load getInst] getName]]} {
              incr outside
            }
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          incr outside
        }
      }
      if {$loads > 0 && $outside == 0} {
        dict set part [$inst getName] 1
      }
    }
  }
  return [dict keys $part]
}

set unit_regions [list \
  u_link_s                           spine_south low \
  u_switch/u_stop0                   spine_south low \
  {u_switch/u_stop1/g_input\[2\]}     west_arm    high \
  u_switch/u_stop1                   spine_south high \
  u_link_n                           spine_north high \
  u_switch/u_stop3                   spine_north high \
  {u_switch/u_stop2/g_input\[2\]}     east_arm    low \
  u_switch/u_stop2                   spine_north low \
  u_link_w                           west_arm    low \
  u_noc_bridge                       west_arm    rest \
  u_link_e                           east_arm    high \
  u_seq                              east_arm    low]
set placed_in [dict create]
set unit_cells [dict create]
set need [dict create]
foreach {unit name end} $unit_regions {
  set cells {}
  if {[string match {*\\\[*} $unit]} {
    foreach cell_name [lane_cells $unit] {
      lappend cells [$block findInst $cell_name]
      dict set placed_in $cell_name $unit
    }
  } else {
    foreach inst [$block getInsts] {
      if {[string match "$unit/*" [$inst getName]] && ![dict exists $placed_in [$inst getName]]} {
        lappend cells $inst
        dict set placed_in [$inst getName] $unit
      }
    }
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  if {$area == 0} {
    error "no cells under $unit"
  }
  lassign [dict get $cross $name] x0 y0 x1 y1
  set along [expr {max($y1 - $y0, $x1 - $x0)}]
  set across [expr {[dict get $region_rows $name] * $dbu * $dbu / $along}]
  set length [expr {$area / $unit_fill / $across}]
  dict set unit_cells $unit [list $cells $area $length]
  dict set need $name [expr {([dict exists $need $name] ? [dict get $need $name] : 0) + $length}]
}

# A region whose units need more than its length at that fill is shared out in proportion, so the units
# stand denser than the fill. The log gives each such region's fill.
set scale [dict create]
dict for {name length} $need {
  lassign [dict get $cross $name] x0 y0 x1 y1
  set along [expr {max($y1 - $y0, $x1 - $x0)}]
  dict set scale $name [expr {min(1.0, $along / $length)}]
  if {$length > $along} {
    puts [format "region %s is over-full: its units need %.1f um at %.0f%% fill, it has %.1f um, so they fill %.0f%%" \
      $name [expr {$length / $dbu}] [expr {100 * $unit_fill}] [expr {$along / double($dbu)}] \
      [expr {100 * $unit_fill * $length / $along}]]
  }
}

set used [dict create]
foreach {unit name end} $unit_regions {
  lassign [dict get $unit_cells $unit] cells area length
  lassign [dict get $cross $name] x0 y0 x1 y1
  set upright [expr {$y1 - $y0 > $x1 - $x0}]
  set along [expr {$upright ? $y1 - $y0 : $x1 - $x0}]
  foreach side {low high} {
    if {![dict exists $used $name,$side]} {
      dict set used $name,$side 0
    }
  }
  # A unit marked rest takes what its region has left, from the high end, after the units before it.
  if {$end eq "rest"} {
    set end high
    set length [expr {$along - [dict get $used $name,low] - [dict get $used $name,high]}]
  } else {
    set length [expr {int($length * [dict get $scale $name])}]
  }
  set start [dict get $used $name,$end]
  dict set used $name,$end [expr {$start + $length}]
  if {$length <= 0 || [dict get $used $name,low] + [dict get $used $name,high] > $along} {
    error [format "%s has no room for %s (%.1f um2, %d + %d of %d)" $name $unit [expr {$area / ($dbu * $dbu)}] \
      [dict get $used $name,low] [dict get $used $name,high] $along]
  }
  if {$end eq "low"} {
    lassign [list $start [expr {$start + $length}]] from to
  } else {
    lassign [list [expr {$along - $start - $length}] [expr {$along - $start}]] from to
  }
  if {$upright} {
    set box [list $x0 [expr {$y0 + $from}] $x1 [expr {$y0 + $to}]]
  } else {
    set box [list [expr {$x0 + $from}] $y0 [expr {$x0 + $to}] $y1]
  }

  set region [odb::dbRegion_create $block [string map {\\ {}} $unit]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region [string map {\\ {}} $unit]]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "region %-18s %-11s %4s %6.1f um2 in %6.1f x %5.1f um at (%.1f %.1f)" $unit $name $end \
    [expr {$area / ($dbu * $dbu)}] [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] \
    [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}] [expr {[lindex $box 0] / double($dbu)}] \
    [expr {[lindex $box 1] / double($dbu)}]]
}

# NOC PIN NETS
source $::env(FLOW_SCRIPTS)/noc_nets.tcl
keep_noc_nets

# GLOBAL PLACEMENT
# Routability mode is left off. It reads congestion over the partitions too, where the abstract leaves
# the top only M7, so it inflated the cross's cells by a third and the placer diverged (GPL-0305). The
# congestion is judged by global routing instead.
global_placement -timing_driven -density $density
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
write_db $::env(BUILD_DIR)/4_1_global_place.odb

# SPARE SETS
# The cross is narrow, so the grid gives one line of sets along the spine and the channel. A 12 um pitch
# gave 83 sets, 4.35% of the top's 38,191 instances; 17 um gave 59 sets, 2.75% of 42,945 on tile route 6,
# so 16 um is used.
source $::env(FLOW_SCRIPTS)/spares.tcl
insert_spares 16

# SCAN CHAINS
# Chains 0 to 3 run through the partitions in the RTL. The top's own flops form chain 4 on clk_core and
# chain 5 on clk_noc, each in runs of one clock gate, which keeps hold buffers off most shift paths.
# The chains pass through the bridge's flops, whose scan inputs stitching moves off the NoC pins' nets.
release_noc_nets
stitch_chains {4 clk_core 5 clk_noc} gate
keep_noc_nets

# REPAIR AND LEGALIZATION
# As in the partition, the case analysis on scan_en and test_mode is lifted so that repair_design buffers
# them.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Buffers on long wires can land over a partition, up to half a partition's width from the nearest row,
# farther than the legalizer's default reach.
set legal_reach {2400 240}
detailed_placement -max_displacement $legal_reach

# TIMING REPAIR
# The switch's arbitration paths come out of placement with weak drivers on long wires, so setup is
# repaired here by sizing and buffering. SLVT stays out, as above.
estimate_parasitics -placement
repair_timing_beside_noc_nets -setup -setup_margin 0 -repair_tns 100
size_noc_drivers
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area
puts [format "cross utilization %.2f%% (cells %.0f um2, rows %.0f um2)" [expr {100 * [cell_area] / $row_area}] \
  [expr {[cell_area] / ($dbu * $dbu)}] [expr {$row_area / ($dbu * $dbu)}]]

# FILL BY REGION
lassign [region_fill [cross_regions]] rows cells
dict for {name area} $rows {
  puts [format "fill %-9s %7.1f um2 of cells in %7.1f um2 of rows, %5.1f%%" $name [dict get $cells $name] $area \
    [expr {100 * [dict get $cells $name] / $area}]]
}

write_db $::env(STAGE_OUT)
