# REGIONS OF THE CROSS
# The spine is cut into four quarters at the partitions' row edges, and the middle channel into a west arm,
# an east arm and the centre where it crosses the spine. Boxes are in database units, from the partitions'
# placed outlines, so they follow the floorplan.
proc cross_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach name {u_part0 u_part1 u_part2 u_part3 u_part7} {
    set box [[$block findInst $name] getBBox]
    set edge($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set spine_left [lindex $edge(u_part0) 2]
  set spine_right [lindex $edge(u_part7) 0]
  set channel_low [lindex $edge(u_part1) 3]
  set channel_high [lindex $edge(u_part2) 1]
  return [dict create \
    spine_q0 [list $spine_left [$core yMin] $spine_right [lindex $edge(u_part0) 3]] \
    spine_q1 [list $spine_left [lindex $edge(u_part1) 1] $spine_right $channel_low] \
    centre [list $spine_left $channel_low $spine_right $channel_high] \
    spine_q2 [list $spine_left $channel_high $spine_right [lindex $edge(u_part2) 3]] \
    spine_q3 [list $spine_left [lindex $edge(u_part3) 1] $spine_right [$core yMax]] \
    west_arm [list [$core xMin] $channel_low $spine_left $channel_high] \
    east_arm [list $spine_right $channel_low [$core xMax] $channel_high]]
}

proc region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return over_partitions
}

# Row area of each region and the area of the standard cells whose origin lies in it, in um2.
proc region_fill {regions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name box} $regions {
    dict set rows $name 0.0
    dict set cells $name 0.0
  }
  # A channel row runs through both arms and the centre, so each row counts by its overlap with a region.
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {name region} $regions {
      lassign $region x0 y0 x1 y1
      set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$width <= 0 || $height <= 0} continue
      dict set rows $name [expr {[dict get $rows $name] + $width * double($height) / ($dbu * $dbu)}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set name [region_of $regions $x $y]
    if {$name eq "over_partitions"} continue
    dict set cells $name [expr {[dict get $cells $name] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return [list $rows $cells]
}
