if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(ODB)
}

# AREA
# The standard OpenROAD figure: standard cells (taps and spares included) and macros over the core. Fill
# and decap cells, which the routed database adds in the gaps, are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# LIMIT
# A routed partition fills 56% with a tolerance of one point.
if {[info exists ::env(UTILIZATION_TARGET)]} {
  set target $::env(UTILIZATION_TARGET)
  if {abs($utilization - $target) > 1.0} {
    error [format "utilization %.2f%% is not within 1 point of %.0f%%" $utilization $target]
  }
}
