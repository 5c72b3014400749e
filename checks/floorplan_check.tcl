read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow scripts scan_stitch.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# TILE
# The checks below run on the tile when the database holds the eight partitions, and on the partition
# otherwise.
set design [$block getName]
set tech [ord::get_db_tech]
if {$design eq "lbm_tile"} {
  set site_width 0.054
  set edge_tolerance [expr {round(0.001 * $dbu)}]

  # OUTLINE
  # Two columns of four partitions around a spine and a channel of at most 10 um form a square tile.
  if {abs([$die dx] - [$die dy]) > round($site_width * $dbu)} {
    fail [format "outline %.3f x %.3f um is not square" $die_width $die_height]
  }
  puts [format "outline %.3f x %.3f um" $die_width $die_height]

  # PARTITIONS
  # Positions and orientations of the floorplan: p0 and p1 R0 and p2 and p3 MX in the west column from the
  # south, p7 and p6 MY and p5 and p4 R180 in the east column. Rows of a pair abut, and the outer
  # partitions are flush with the outline.
  set expected {
    u_part0 {west 0 R0} u_part1 {west 1 R0} u_part2 {west 2 MX} u_part3 {west 3 MX}
    u_part7 {east 0 MY} u_part6 {east 1 MY} u_part5 {east 2 R180} u_part4 {east 3 R180}
  }
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lbm_part"} {
      incr found
    }
  }
  if {$found != 8} {
    fail "$found lbm_part instances, not eight"
  }
  set boxes {}
  dict for {name spot} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name is missing"
      continue
    }
    lassign $spot column row orient
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], not $orient"
    }
    dict set boxes $name [$inst getBBox]
  }
  if {[dict size $boxes] == 8} {
    set west [lmap name {u_part0 u_part1 u_part2 u_part3} {dict get $boxes $name}]
    set east [lmap name {u_part7 u_part6 u_part5 u_part4} {dict get $boxes $name}]
    foreach column {west east} {
      set column_boxes [set $column]
      foreach box $column_boxes {
        if {$column eq "west" && [$box xMin] != [$die xMin]} {
          fail [format "a west partition starts at %.3f um, not at the west edge" [um [$box xMin]]]
        }
        if {$column eq "east" && [$box xMax] != [$die xMax]} {
          fail [format "an east partition ends at %.3f um, not at the east edge" [um [$box xMax]]]
        }
      }
      if {[[lindex $column_boxes 0] yMin] != [$die yMin] || [[lindex $column_boxes 3] yMax] != [$die yMax]} {
        fail "the $column column is not flush with the south and north edges"
      }
      foreach {low high} {0 1 2 3} {
        if {[[lindex $column_boxes $low] yMax] != [[lindex $column_boxes $high] yMin]} {
          fail "partitions $low and $high of the $column column do not abut"
        }
      }
      set channel [um [expr {[[lindex $column_boxes 2] yMin] - [[lindex $column_boxes 1] yMax]}]]
      if {$channel > 10.0 || $channel < 0} {
        fail [format "the $column channel is %.3f um, over 10 um" $channel]
      }
      puts [format "$column column: channel %.3f um" $channel]
    }
    foreach row {0 1 2 3} {
      set spine [um [expr {[[lindex $east $row] xMin] - [[lindex $west $row] xMax]}]]
      if {$spine > 10.0 || $spine < 0} {
        fail [format "the spine is %.3f um wide at row %d, over 10 um" $spine $row]
      }
    }
    puts [format "spine %.3f um" [um [expr {[[lindex $east 0] xMin] - [[lindex $west 0] xMax]}]]]
  }

  # PARTITION PORTS
  # Every copy has its switch port on the edge facing the spine, in the half nearer the middle channel.
  set spine_low [expr {[$die xMin] + [$die dx] / 2 - round(5.0 * $dbu)}]
  set spine_high [expr {[$die xMin] + [$die dx] / 2 + round(5.0 * $dbu)}]
  set middle_y [expr {[$die yMin] + [$die dy] / 2}]
  dict for {name box} $boxes {
    set port [[[$block findInst $name] findITerm sw_out_valid] getBBox]
    set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
    set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
    set spine_edge [expr {[$box xMax] <= $spine_high ? [$box xMax] : [$box xMin]}]
    if {abs($port_x - $spine_edge) > round(1.0 * $dbu)} {
      fail "$name has its switch port off the spine edge"
    }
    set box_middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($box_middle < $middle_y) != ($port_y > $box_middle)} {
      fail "$name has its switch port in the half away from the middle channel"
    }
  }

  # TILE PINS
  # Each face link on its own edge: link_n and link_s at the spine, within the partitions' 24 um strips
  # beside it, link_w and link_e in the middle channel. Clocks, resets and scan at the foot of the spine on
  # the south edge, and the NoC port on the south edge below the west column, towards the router.
  set strip [expr {round(29.0 * $dbu)}]
  set channel_low [expr {$middle_y - round(5.0 * $dbu)}]
  set channel_high [expr {$middle_y + round(5.0 * $dbu)}]
  set spine_middle [expr {[$die xMin] + [$die dx] / 2}]
  set rules {
    link_n_* {top} link_s_* {bottom} link_w_* {left} link_e_* {right}
    noc_* {south_west} clk_* {bottom} rst_* {bottom} scan_* {bottom} test_mode {bottom}
  }
  set counted {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set edge ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    if {$edge eq ""} {
      fail "pin $name belongs to no pin group"
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        switch $edge {
          top {set on_edge [expr {abs([$box yMax] - [$die yMax]) <= $edge_tolerance && abs($x - $spine_middle) <= $strip}]}
          bottom {set on_edge [expr {abs([$box yMin] - [$die yMin]) <= $edge_tolerance && abs($x - $spine_middle) <= $strip}]}
          south_west {set on_edge [expr {abs([$box yMin] - [$die yMin]) <= $edge_tolerance && $x < $spine_middle - round(5.0 * $dbu)}]}
          left {set on_edge [expr {abs([$box xMin] - [$die xMin]) <= $edge_tolerance && $y > $channel_low && $y < $channel_high}]}
          right {set on_edge [expr {abs([$box xMax] - [$die xMax]) <= $edge_tolerance && $y > $channel_low && $y < $channel_high}]}
        }
        if {!$on_edge} {
          fail [format "pin %s at %.2f %.2f um is not on the %s edge at its place" $name [um $x] [um $y] $edge]
        }
        if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
          fail "pin $name is on $layer, above M7"
        }
      }
    }
    if {[llength [$term getBPins]] == 0} {
      fail "pin $name is not placed"
    }
    dict incr counted $edge
  }
  puts "pins: [join [lmap {edge count} $counted {format "%d %s" $count $edge}] {, }]"

  # CROSS UTILIZATION
  # The top's cells, taps included, over the rows of the spine and the channel.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  puts [format "cross utilization %.2f%% (cells %.0f um2, rows %.0f um2)" [expr {100 * $cell_area / $row_area}] \
    [expr {$cell_area / ($dbu * $dbu)}] [expr {$row_area / ($dbu * $dbu)}]]

  # PARTITION CHAINS
  # Chains 0 to 3 run from scan_in through u_part0 to u_part7 in order, to scan_out, as wired in the RTL.
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set part 0} {$part < 8} {incr part} {
      set scan_in [[$block findInst u_part$part] findITerm "scan_in\[$chain\]"]
      if {$net eq "NULL" || [$scan_in getNet] ne $net} {
        fail "chain $chain does not enter u_part$part from the previous stage"
        break
      }
      set net [[[$block findInst u_part$part] findITerm "scan_out\[$chain\]"] getNet]
    }
    if {$net eq "NULL" || [lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_out\[$chain\]"] < 0} {
      fail "chain $chain does not leave u_part7 at scan_out\[$chain\]"
    }
  }
  set max_layer M7
  set own_chains {4 5}
} else {
  # UTILIZATION
  # The outline is sized so that the routed partition, with its tree, repair buffers and spares, fills 56%.
  # At placement those are partly missing, so the placed design must lie between 50% and 57%. The routed
  # one is held to 56% within a point by make signoff.
  if {[catch {source [file join [file dirname [info script]] utilization.tcl]} message]} {
    fail $message
  } elseif {$utilization < 50.0 || $utilization > 57.0} {
    fail [format "placed utilization %.2f%% is outside 50%% to 57%%" $utilization]
  }

  # OUTLINE
  # Two columns of four partitions around a 10 um spine and a 10 um channel form a square tile only at 2:1.
  if {abs($die_width - 2.0 * $die_height) > 0.054} {
    fail [format "outline %.3f x %.3f um is not 2:1" $die_width $die_height]
  }
  set rows [llength [$block getRows]]
  set row_tops {}
  foreach row [$block getRows] {
    dict set row_tops [[$row getBBox] yMin] 1
  }
  if {[dict size $row_tops] % 2 != 0} {
    fail "[dict size $row_tops] row positions, not an even number"
  }
  puts [format "outline %.3f x %.3f um, %d row positions" $die_width $die_height [dict size $row_tops]]

  # SRAMS
  # Ten fakeram_256x64 in five columns of two at the west end, flush with the outline, pins (the master's
  # west edge) facing a strip of logic and never another SRAM.
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend srams $inst
    }
  }
  if {[llength $srams] != 10} {
    fail "[llength $srams] SRAMs, not ten"
  }
  set columns {}
  foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
        [$box yMax] > [$die yMax]} {
      fail "$name lies outside the outline"
    }
    # The top row stands up to one M4 pitch below the edge, which keeps its pins on tracks.
    if {[$box yMin] != [$die yMin] && [$die yMax] - [$box yMax] >= round(0.048 * $dbu)} {
      fail "$name is flush with neither the top nor the bottom edge"
    }
    if {[$box yMin] % round(0.048 * $dbu) != 0} {
      fail "$name does not keep its M4 pins on tracks"
    }
    if {[$box xMax] > [$die xMin] + [$die dx] / 2} {
      fail "$name is not in the west half"
    }
    if {[$inst getHalo] eq "NULL"} {
      fail "$name has no placement halo"
    }
    dict lappend columns [$box xMin] $inst
  }
  set column_x [lsort -integer [dict keys $columns]]
  if {[llength $column_x] != 5} {
    fail "SRAMs stand in [llength $column_x] columns, not five"
  }
  if {[lindex $column_x 0] != [$die xMin]} {
    fail "the first SRAM column is not flush with the west edge"
  }
  foreach x $column_x {
    set pair [dict get $columns $x]
    if {[llength $pair] != 2} {
      fail [format "column at %.3f um holds %d SRAMs" [um $x] [llength $pair]]
      continue
    }
    if {[[lindex $pair 0] getOrient] ne [[lindex $pair 1] getOrient]} {
      fail [format "column at %.3f um mixes orientations" [um $x]]
    }
    set low [lindex [lsort -integer [lmap inst $pair {[$inst getBBox] yMin}]] 1]
    set high [lindex [lsort -integer [lmap inst $pair {[$inst getBBox] yMax}]] 0]
    puts [format "column %.3f um: %s, %s, channel %.2f um" [um $x] [[lindex $pair 0] getOrient] \
      [join [lsort [lmap inst $pair {lindex [split [$inst getName] /] 0}]] " "] [um [expr {$low - $high}]]]
  }

  # OVERLAPS
  foreach inst $srams {
    foreach other $srams {
      if {[$inst getName] >= [$other getName]} continue
      set a [$inst getBBox]
      set b [$other getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "[$inst getName] overlaps [$other getName]"
      }
    }
  }

  # PIN EDGES
  # A pin edge must face at least 10 um of free rows before the next SRAM, the strip width derived in the
  # floorplan less its margin.
  set strip_min [expr {round(10.0 * $dbu)}]
  foreach inst $srams {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient eq "R0" || $orient eq "MX"} {
      set pin_x [$box xMin]
      set facing -1
    } elseif {$orient eq "MY" || $orient eq "R180"} {
      set pin_x [$box xMax]
      set facing 1
    } else {
      fail "[$inst getName] is rotated ($orient)"
      continue
    }
    if {$facing < 0 && $pin_x - [$die xMin] < $strip_min} {
      fail "[$inst getName] faces the west edge with its pins"
    }
    foreach other $srams {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      set gap [expr {$facing > 0 ? [$other_box xMin] - $pin_x : $pin_x - [$other_box xMax]}]
      if {$gap >= 0 && $gap < $strip_min} {
        fail [format "%s faces %s at %.2f um with its pins" [$inst getName] [$other getName] [um $gap]]
      }
    }
  }

  # SPINE AND CHANNEL KEEP-OUTS
  # M6 stays free of the partition's signal routes in 24 um strips along the east and north edges.
  set spine_found 0
  set channel_found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6" || ![$obstruction isExceptPGNetsObstruction]} continue
    if {[$box xMax] == [$die xMax] && [$box xMin] <= [$die xMax] - round(24.0 * $dbu) &&
        [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      set spine_found 1
    }
    if {[$box yMax] == [$die yMax] && [$box yMin] <= [$die yMax] - round(24.0 * $dbu) &&
        [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] - round(24.0 * $dbu)} {
      set channel_found 1
    }
  }
  if {!$spine_found} {
    fail "no M6 blockage for signal nets over the east 24 um"
  }
  if {!$channel_found} {
    fail "no M6 blockage for signal nets over the north 24 um"
  }

  # PINS
  # Every signal pin on the east edge, on M4, in the upper half; the clock pin in the middle of the group.
  set pin_ys {}
  set clock_y ""
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
      fail "pin $name is not placed"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          fail "pin $name is on [[$box getTechLayer] getName], not M4"
        }
        if {[$box xMax] != [$die xMax]} {
          fail "pin $name is not on the east edge"
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < [$die yMin] + [$die dy] / 2} {
          fail [format "pin %s at %.2f um is in the lower half" $name [um $y]]
        }
        lappend pin_ys $y
        if {$name eq "clk_core"} {
          set clock_y $y
        }
      }
    }
  }
  if {$clock_y eq ""} {
    fail "no clk_core pin"
  } else {
    set pin_low [tcl::mathfunc::min {*}$pin_ys]
    set pin_high [tcl::mathfunc::max {*}$pin_ys]
    set middle [expr {($pin_low + $pin_high) / 2.0}]
    if {abs($clock_y - $middle) > 0.1 * ($pin_high - $pin_low)} {
      fail [format "clk_core at %.2f um is off the middle of the pins (%.2f um)" [um $clock_y] [um $middle]]
    }
    puts [format "pins: %d on the east edge from %.2f to %.2f um, clk_core at %.2f um" [llength $pin_ys] \
      [um $pin_low] [um $pin_high] [um $clock_y]]
  }
  set max_layer M6
  set own_chains {0 1 2 3}
}

# ROUTING LAYERS
set min_layer [$block getMinRoutingLayer]
set max_layer_level [$block getMaxRoutingLayer]
if {[[$tech findLayer M2] getRoutingLevel] != $min_layer || [[$tech findLayer $max_layer] getRoutingLevel] != $max_layer_level} {
  fail "signal routing layers are levels $min_layer to $max_layer_level, not M2 to $max_layer"
}

# SCAN CHAINS
# The level's own chains, scan_in[k] to scan_out[k], each within one clock, every scan flop on exactly one
# chain, and no chain ending on a synchronizer's first stage. Repair may have put buffers on a chain's nets.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set loads [concat $loads [chain_loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
foreach chain $own_chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    fail "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    continue
  }
  set net [$in_term getNet]
  set clocks {}
  set length 0
  set last ""
  set ended 0
  while {1} {
    set next ""
    foreach load [chain_loads $net] {
      if {[string match *dbBTerm $load]} {
        set ended [expr {$ended || [$load getName] eq [$out_term getName]}]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {[dict get $scan_flops $name] != 0} {
      fail "$name is on more than one chain"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    dict set clocks [clock_root [$next findITerm CLK]] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain runs on clocks [dict keys $clocks]"
  }
  if {$last ne "" && [string match *meta* [$last getName]]} {
    fail "chain $chain ends on [$last getName]"
  }
  puts "scan chain $chain: $length flops on [dict keys $clocks]"
}
set unchained [llength [lmap {name chain} $scan_flops {
  if {$chain != 0} continue
  set name
}]]
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
}

# VERDICT
if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
