read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_distance 25.0
set share_range {2.5 4.0}
set sample_step [expr {round(2.0 * $dbu)}]
set failures {}

# PORT BEHIND A NET
# Followed through buffers and inverters only, so a clock leaf behind a clock gate has no port.
proc port_behind {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SPARES AND SETS
set spare_count 0
set logic_count 0
set sets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^CORE_(SPACER|WELLTAP)|^ENDCAP} [$master getType]]} continue
  incr logic_count
  if {![regexp {^spare_(\d+)_} [$inst getName] -> set_index]} continue
  incr spare_count
  set box [$inst getBBox]
  dict lappend sets $set_index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  set name [$inst getName]
  if {[string match SDFH* [$master getName]]} {
    if {[port_behind [[$inst findITerm CLK] getNet]] ne "clk_core"} {
      lappend failures "$name: CLK is not on an ungated clk_core leaf"
    }
    if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend failures "$name: SE is not on scan_en"
    }
    if {![tied [$inst findITerm D]] || [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend failures "$name: D not tied or SI open"
    }
    continue
  }
  if {![$inst isDoNotTouch]} {
    lappend failures "$name: not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      lappend failures "$name/[[$iterm getMTerm] getName]: not tied"
    }
  }
}
set set_points {}
dict for {set_index cells} $sets {
  set x 0
  set y 0
  foreach cell $cells {
    lassign $cell cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  lappend set_points [list $set_index [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# PLACEMENT AREA
# Row intervals by row bottom, less the hard blocks.
set row_bottoms {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [$box dy]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# DISTANCE TO THE NEAREST SET
set die [$block getDieArea]
set worst -1.0
set worst_point {}
set samples 0
for {set y [expr {[$die yMin] + $sample_step / 2}]} {$y < [$die yMax]} {incr y $sample_step} {
  set row_index [lsearch -integer -sorted -bisect $row_bottoms $y]
  if {$row_index < 0} continue
  set bottom [lindex $row_bottoms $row_index]
  if {$y >= $bottom + $row_height} continue
  for {set x [expr {[$die xMin] + $sample_step / 2}]} {$x < [$die xMax]} {incr x $sample_step} {
    set in_row 0
    foreach interval [dict get $rows $bottom] {
      if {$x >= [lindex $interval 0] && $x < [lindex $interval 1]} {
        set in_row 1
      }
    }
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set in_row 0
      }
    }
    if {!$in_row} continue
    incr samples
    set nearest inf
    foreach point $set_points {
      lassign $point set_index set_x set_y
      set distance [expr {hypot($set_x - $x, $set_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_set $set_index
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y $nearest_set]
    }
  }
}

# RESULT
set share [expr {100.0 * $spare_count / $logic_count}]
set worst_um [expr {$worst / $dbu}]
puts [format "spare sets %d, cells %d, share %.2f%% of %d instances" [llength $set_points] $spare_count $share \
  $logic_count]
if {$samples == 0 || [llength $set_points] == 0} {
  lappend failures "no placement area or no spare set found"
} else {
  lassign $worst_point x y set_index
  puts [format "worst point (%.1f, %.1f) um, %.1f um from set %s, over %d sample points" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $worst_um $set_index $samples]
}
if {$worst_um > $max_distance} {
  lappend failures [format "worst distance %.1f um is over %.1f um" $worst_um $max_distance]
}
if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
  lappend failures [format "share %.2f%% is outside %s%% to %s%%" $share {*}$share_range]
}
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures] > 0} {
  puts "spare spread: FAIL ([llength $failures] findings)"
  exit 1
}
puts "spare spread: PASS"
