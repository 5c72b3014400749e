source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# 2:1 partition sized for 56% utilization; the row count stays even so that flipped copies keep rail order.
set row_height 0.27
set site_width 0.054
set die_height $::env(PART_HEIGHT)
set die_width [expr {2.0 * $die_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM COLUMNS
# Five columns of two at the west end, the spine being east. Each column's pin edge (the SRAM's left edge
# in R0) faces a logic strip: col0 MY | strip | col1 R0, col2 MY | strip | col3 R0, col4 MY | logic.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
if {[llength $srams] != 10} {
  error "expected ten fakeram_256x64 instances, found [llength $srams]"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# A strip carries the read and write muxing of four SRAMs and about five hold buffers per SRAM input.
set strip_width [expr {round(12.0 / $site_width) * $site_width}]
set column_x [list 0.0]
lappend column_x [expr {$sram_width + $strip_width}]
lappend column_x [expr {2 * $sram_width + $strip_width}]
lappend column_x [expr {3 * $sram_width + 2 * $strip_width}]
lappend column_x [expr {4 * $sram_width + 2 * $strip_width}]
set column_orient {MY R0 MY R0 MY}
set top_y [expr {$die_height - $sram_height}]

foreach name $srams {
  regexp {u_sram(\d+)} $name -> index
  set column [expr {$index / 2}]
  set y [expr {($index % 2) ? $top_y : 0.0}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orient $column]
}
set sram_region_end [expr {5 * $sram_width + 2 * $strip_width}]
puts "sram columns at $column_x, strip $strip_width um, logic from $sram_region_end um"

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# PINS
# Switch, sequencer, scan, reset and clock pins on the spine edge, in the half nearer the middle channel,
# on M4 so that the top keeps M6 over the partition's edge.
set pin_low [expr {$die_height / 2.0 + 1.0}]
set pin_high [expr {$die_height - 1.0}]
set_io_pin_constraint -region "right:$pin_low-$pin_high" -pin_names [lmap term [$block getBTerms] {$term getName}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 1.0

write_db $::env(STAGE_OUT)
