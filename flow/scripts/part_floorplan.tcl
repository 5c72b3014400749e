source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS BY QUERY
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 10} {
  error "expected ten fakeram_256x64 instances, found [llength $srams]"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_area [expr {10 * $sram_width * $sram_height}]

# OUTLINE
# The outline is 2:1 so that two columns of four partitions and a 10 um spine make a square tile. Its area
# holds the placed cells (synthesized area times the growth measured at the last placement: scan, repair
# and taps) and the SRAMs at the target utilization. The height is a whole number of row pairs, so that
# flipped copies keep rail order, and leaves a channel of at least 5.4 um between the SRAMs of a column.
# It is also a whole number of M4 tracks (four row pairs, 2.16 um), or the copies mirrored in y at the tile
# have their pins off the tile's tracks, so the count of row pairs is rounded to the nearest multiple of four.
set row_height 0.27
set site_width 0.054
set utilization $::env(PART_UTILIZATION)
set growth $::env(PART_CELL_GROWTH)
set core_area [expr {($cell_area * $growth + $sram_area) / $utilization}]
set row_pairs [expr {sqrt($core_area / 2.0) / (2 * $row_height)}]
set min_row_pairs [expr {int(ceil((2 * $sram_height + 5.4) / (2 * $row_height)))}]
set row_pairs [expr {4 * int(round(max($row_pairs, $min_row_pairs) / 4.0))}]
if {$row_pairs < $min_row_pairs} {
  incr row_pairs 4
}
set die_height [expr {$row_pairs * 2 * $row_height}]
set die_width [expr {2.0 * $die_height}]
puts [format "outline: cells %.0f um2 x %.2f, SRAMs %.0f um2, at %.0f%% -> %.1f x %.1f um (%d rows)" \
  $cell_area $growth $sram_area [expr {100 * $utilization}] $die_width $die_height [expr {2 * $row_pairs - 2}]]

# The core stops one row short of the top and bottom edges. A rail on the outline would be cut in half,
# and the power grid then drops its vias (PDN-0195), leaving the outer row without ground.
set core_top [expr {$die_height - $row_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $row_height $die_width $core_top" \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# STRIP WIDTH
# Each strip is faced by two SRAM columns, so the signal pins of two SRAMs (138 each, on M4) enter it over
# one SRAM height. Every such net needs a vertical track in the strip, and we count half of the M3 and M5
# tracks as free of rails, straps and cell pins. The strip also carries the SRAMs' read and write registers
# and about five hold buffers per SRAM input, which is the smaller bound.
set sram_pins [llength [lmap term [$sram_master getMTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  set term
}]]
set vertical_tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048}]
set routing_width [expr {2 * $sram_pins / (0.5 * $vertical_tracks_per_um)}]
set sram_inputs 74
set strip_cells [expr {4 * ($sram_inputs * 5 * 0.0729 + ($sram_inputs + 64) * 0.2916)}]
set cell_width [expr {$strip_cells / 0.6 / $die_height}]
set strip_width [expr {ceil(max($routing_width, $cell_width) / $site_width) * $site_width}]
puts [format "strip: %d pins per SRAM, %.1f um for routing, %.1f um for cells -> %.2f um" \
  $sram_pins $routing_width $cell_width $strip_width]

# SRAM COLUMNS
# Five columns of two at the west end, the spine being east. Each column's pin edge (the SRAM's left edge
# in R0) faces a logic strip, and never another SRAM: col0 MY | strip | col1 R0, col2 MY | strip |
# col3 R0, col4 MY | logic. The west strip serves the four arrays with c_x = 0, whose words never straddle
# and take whole-word writes. The east strip serves the diagonals with c_x != 0, which straddle and take
# read-modify-writes. The column next to the logic holds the x axis pair and the rest and flag SRAM.
set placement {
  u_sram1 {0 bottom} u_sram2 {0 top}
  u_sram7 {1 bottom} u_sram8 {1 top}
  u_sram3 {2 bottom} u_sram4 {2 top}
  u_sram5 {3 bottom} u_sram6 {3 top}
  u_sram0 {4 bottom} u_sram9 {4 top}
}
proc on_sites {x} {
  return [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}
set column_x [list 0.0]
lappend column_x [on_sites [expr {$sram_width + $strip_width}]]
lappend column_x [expr {[lindex $column_x 1] + $sram_width}]
lappend column_x [on_sites [expr {[lindex $column_x 2] + $sram_width + $strip_width}]]
lappend column_x [expr {[lindex $column_x 3] + $sram_width}]
set column_orient {MY R0 MY R0 MY}
# The top row is pulled down onto the M4 track grid (pitch 48 nm), so that its pins stay on tracks as
# those of the bottom row at y = 0 do.
set top_y [expr {floor(($die_height - $sram_height) / 0.048 + 1e-6) * 0.048}]

foreach name $srams {
  if {![regexp {^(u_sram\d+)/} $name -> short] || ![dict exists $placement $short]} {
    error "no place in the floorplan for $name"
  }
  lassign [dict get $placement $short] column side
  set x [lindex $column_x $column]
  set y [expr {$side eq "top" ? $top_y : 0.0}]
  # The macro placer refuses a position outside the core rows, so the database places the SRAM.
  set inst [$block findInst $name]
  $inst setOrient [lindex $column_orient $column]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error "$name is at [$box xMin] [$box yMin], not at $x $y um"
  }
}
set logic_x [expr {[lindex $column_x 4] + $sram_width}]
puts [format "SRAM columns at %s um, logic from %.2f um" [join [lmap x $column_x {format %.2f $x}] " "] $logic_x]

# HALOS AND TAPS
# Rows and cells keep 1.08 um from the sides of each SRAM and two rows from its top and bottom, which leaves
# room for pin access on M4 and for the SRAM grid's vias. SRAMs are flush with the outline because rows
# under 14 um get no tap.
set halo_x 1.08
set halo_y 0.54
foreach name $srams {
  set inst [$block findInst $name]
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) $halo_x
set ::env(MACRO_ROWS_HALO_Y) $halo_y
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# PINS
source $::env(FLOW_SCRIPTS)/part_pins.tcl

write_db $::env(STAGE_OUT)
