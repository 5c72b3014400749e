source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# The partition routes to M6, and M7 and above are the top's.
set_routing_layers -signal M2-M6 -clock M4-M6

# SPINE AND CHANNEL KEEP-OUTS
# The top turns its crossings of the spine onto M7 over the partition's east edge, which takes M6 there.
# Along the north edge, which faces the middle channel in the four copies beside it, the top needs M6 as
# its only horizontal layer next to the channel: without it the tile's global route overflowed 74,597
# times, and 22,523 with it. Blockages for signal nets (the power straps stay) keep the partition's own
# routes off M6 in both strips. They are added after the power grid, which would otherwise leave out its
# M5 to M6 vias under them.
set die [$block getDieArea]
set keepout_width [expr {round(24.0 * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
set spine_keepout [odb::dbObstruction_create $block $m6 [expr {[$die xMax] - $keepout_width}] 0 [$die xMax] \
  [$die yMax]]
$spine_keepout setExceptPGNetsObstruction
set channel_keepout [odb::dbObstruction_create $block $m6 0 [expr {[$die yMax] - $keepout_width}] \
  [expr {[$die xMax] - $keepout_width}] [$die yMax]]
$channel_keepout setExceptPGNetsObstruction

# SRAM PIN CHANNELS
# The SRAM columns stand in pairs whose pins face each other across a channel. With the logic placed in
# the channels, an FMA was split round an SRAM column and its wires crossed it on M5, which overflowed,
# and the routed partition missed setup by 370 ps. Soft blockages keep the global placer's cells out of
# the channels within the SRAM rows, and leave them to the buffers of repair and legalization.
set channels {}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
foreach left $macros {
  foreach right $macros {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    if {[$left_box yMin] != [$right_box yMin] || [$right_box xMin] <= [$left_box xMax]} {
      continue
    }
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      continue
    }
    set closer 0
    foreach other $macros {
      set box [$other getBBox]
      if {[$box yMin] == [$left_box yMin] && [$box xMin] >= [$left_box xMax] && [$box xMin] < [$right_box xMin]} {
        set closer 1
      }
    }
    if {$closer} {
      continue
    }
    set channel [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    $channel setSoft
    lappend channels $channel
  }
}
puts "placement: [llength $channels] SRAM pin channels kept free of placed logic"

# CELLS
# SLVT is kept for timing repair after the clock tree, so that its share can be held under 35%.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# DENSITY
# The target density is the share of the free core that the cells fill, plus 0.1. With 0.2 the placer
# packed the logic east of the SRAMs at about 65% and left the band between the SRAM rows and the strips
# empty, and global routing did not converge at 60% utilization.
set core [$block getCoreArea]
set free_area [expr {[$core dx] * double([$core dy])}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach channel $channels {
  set box [$channel getBBox]
  set free_area [expr {$free_area - ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}
set density [format %.2f [expr {min(0.8, $cell_area / $free_area + 0.1)}]]
puts "placement: cells fill [format %.1f [expr {100 * $cell_area / $free_area}]]% of the free core, density $density"

# GLOBAL PLACEMENT
# Without a pin plan, a first pass without the pins lets the pins be ordered by where their cells land.
# With one, the pins stand where the floorplan put them.
if {![info exists ::env(PIN_PLAN)] || $::env(PIN_PLAN) eq ""} {
  global_placement -skip_io -density $density
  source $::env(FLOW_SCRIPTS)/part_pins.tcl
}
global_placement -timing_driven -routability_driven -density $density

# SPARE SETS
# A 15 um grid keeps every point of the core within 11 um of a set. The tree stage's hold buffers come
# after the sets, and on a 17 um grid they left the sets at 2.44% of the instances.
source $::env(FLOW_SCRIPTS)/spares.tcl
insert_spares 15

# SCAN CHAINS
stitch_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core}
write_db $::env(STAGE_OUT)
