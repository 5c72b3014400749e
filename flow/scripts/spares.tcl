# SPARE SET
# Cell kinds of one set and how many of each. The inputs of every spare and the flops' D take the set's
# TIELO. The TIEHI stays open for a patch that needs a constant one.
set ::spare_set {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  and2  AND2x2_ASAP7_75t_R  2
  or2   OR2x2_ASAP7_75t_R   2
  xor2  XOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  ao22  AO22x1_ASAP7_75t_R  2
  aoi22 AOI22x1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_R  2
}

# SPARE INSERTION
# Sets stand on a square grid over the placement area, which is the rows outside hard blocks. A grid point
# that falls off the rows moves to the nearest row point. It is dropped when that is more than half a
# pitch away, or within three quarters of a pitch of a set already placed, so that the two grid columns
# beside a narrow channel give it one line of sets. The cells are left PLACED around the point for the
# detailed placer to legalize.
proc insert_spares {pitch {clock clk_core}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($pitch * $dbu)}]
  set half [expr {$step / 2.0}]
  set spacing [expr {$step * 0.75}]

  # PLACEMENT AREA
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

  # SET LOCATIONS
  set die [$block getDieArea]
  set points {}
  for {set y [expr {[$die yMin] + $step / 2}]} {$y < [$die yMax]} {incr y $step} {
    for {set x [expr {[$die xMin] + $step / 2}]} {$x < [$die xMax]} {incr x $step} {
      set best ""
      set best_distance inf
      foreach box $rows {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1 - 1)}]
        set py [expr {min(max($y, $y0), $y1 - 1)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $px $py]
        }
      }
      if {$best_distance > $half} continue
      lassign $best px py
      set inside_block 0
      foreach box $blocks {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px < $x1 && $py >= $y0 && $py < $y1} {
          set inside_block 1
        }
      }
      if {$inside_block} continue
      set crowded 0
      foreach point $points {
        if {hypot([lindex $point 0] - $px, [lindex $point 1] - $py) < $spacing} {
          set crowded 1
          break
        }
      }
      if {!$crowded} {
        lappend points $best
      }
    }
  }

  # CLOCK LEAVES AND SCAN ENABLE
  # Each set's flops join the clock net of the nearest flop on an ungated leaf of the clock (clock_root
  # comes from scan_stitch.tcl).
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[clock_root [$inst findITerm CLK] 0] eq $clock} {
      lappend leaves [concat [$inst getLocation] [list $net]]
    }
  }
  if {[llength $leaves] == 0} {
    error "spares: no ungated flop on $clock"
  }
  set scan_enable [[$block findBTerm scan_en] getNet]

  # SETS
  set cluster_width [expr {round(3.0 * $dbu)}]
  set cell_count 0
  set index 0
  foreach point $points {
    lassign $point px py
    set prefix "spare_${index}"
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "${prefix}_tielo"]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    set clock_net ""
    set nearest inf
    foreach leaf $leaves {
      lassign $leaf lx ly net
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$distance < $nearest} {
        set nearest $distance
        set clock_net $net
      }
    }

    foreach {kind master_name count} $::spare_set {
      set master [$db findMaster $master_name]
      for {set n 0} {$n < $count} {incr n} {
        set name [expr {$count > 1 ? "${prefix}_${kind}${n}" : "${prefix}_${kind}"}]
        set inst [odb::dbInst_create $block $master $name]
        if {$kind eq "flop"} {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $scan_enable
          set qn_net [odb::dbNet_create $block "${name}_qn"]
          [$inst findITerm QN] connect $qn_net
          [$inst findITerm SI] connect $qn_net
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
        lappend cells $inst
      }
    }
    # The tie net is dont_touch so that repair leaves it unbuffered. A patch must clear the flag on the
    # net and the cell before it moves a pin off the tie, or odb refuses the change.
    $tie_net setDoNotTouch 1

    # A cluster about 3 um wide, centred on the point.
    set total_width 0
    foreach inst $cells {
      incr total_width [[$inst getMaster] getWidth]
    }
    set lines [expr {($total_width + $cluster_width - 1) / $cluster_width}]
    set x0 [expr {$px - $cluster_width / 2}]
    set x $x0
    set y [expr {$py - ($lines / 2) * $row_height}]
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x0 + $cluster_width && $x > $x0} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $width
    }
    incr cell_count [llength $cells]
    incr index
  }

  # global_connect skips dont_touch cells, so the supplies go on first.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }

  # SHARE
  set logic 0
  foreach inst [$block getInsts] {
    if {![regexp {^CORE_(SPACER|WELLTAP)|^ENDCAP} [[$inst getMaster] getType]]} {
      incr logic
    }
  }
  puts [format "spares: %d sets, %d cells at a %.1f um pitch, %.2f%% of %d instances" $index $cell_count \
    $pitch [expr {100.0 * $cell_count / $logic}] $logic]
}
