source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# PARTITIONS BY QUERY
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lbm_part"} continue
  $inst getName
}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
  error "expected lbm_part instances u_part0 to u_part7, found: $partitions"
}
set part_master [[$block findInst u_part0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# OUTLINE
# Two columns of four partitions, the rows of each pair abutted, with a spine between the columns and a
# channel across the middle. Both are the widest whole number of sites and rows within 10 um, so the tile
# is square exactly when the partition is 2:1.
set spine_width [expr {floor(10.0 / $site_width + 1e-6) * $site_width}]
set channel_height [expr {floor(10.0 / $row_height + 1e-6) * $row_height}]
set tile_width [expr {2 * $part_width + $spine_width}]

# The upper pairs are mirrored in y, which takes the partitions' M4 pins off the tile's M4 tracks unless
# the pairs stand at the track grid's phase; six off-track copies had no access point for clk_core
# (DRT-0073). The pairs move down by whole rows until their pins are on the tracks, so the rows stay whole
# and the channel stays within 10 um.
set m4_pitch 0.048
set m4_offset 0.012
if {abs($part_height / $m4_pitch - round($part_height / $m4_pitch)) > 1e-6} {
  error "the partition's height $part_height um is not a whole number of M4 tracks"
}
set mirror_phase [expr {fmod(2 * $m4_offset - $part_height + 1000 * $m4_pitch, $m4_pitch)}]
set upper_y [expr {2 * $part_height + $channel_height}]
for {set rows_down 0} {$rows_down < 16} {incr rows_down} {
  set candidate [expr {$upper_y - $rows_down * $row_height}]
  set phase [expr {fmod($candidate - $mirror_phase + 1000 * $m4_pitch, $m4_pitch)}]
  if {$phase < 1e-6 || $m4_pitch - $phase < 1e-6} break
}
if {$rows_down == 16} {
  error "no row position puts the mirrored pins on the M4 tracks"
}
set upper_y [expr {round($candidate * 1000) / 1000.0}]
set channel_height [expr {$upper_y - 2 * $part_height}]
set tile_height [expr {4 * $part_height + $channel_height}]
if {abs($tile_width - $tile_height) > $row_height + 1e-6} {
  error [format "tile %.3f x %.3f um is not square; the partition is %.3f x %.3f um" \
    $tile_width $tile_height $part_width $part_height]
}
puts [format "outline: partitions %.2f x %.2f um, spine %.2f um, channel %.2f um -> tile %.2f x %.2f um" \
  $part_width $part_height $spine_width $channel_height $tile_width $tile_height]

# The core keeps four rows from every edge, so that the rails and the grid's straps end short of the pins
# on the outline.
set margin [expr {4 * $row_height}]
initialize_floorplan -die_area "0 0 $tile_width $tile_height" \
  -core_area "$margin $margin [expr {$tile_width - $margin}] [expr {$tile_height - $margin}]" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# Every copy keeps its switch port on the spine edge, in the half nearer the middle channel. In R0 the
# spine edge is east and the port is in the upper half.
set right_x [expr {$part_width + $spine_width}]
set placement [list \
  u_part0 [list 0.0 0.0 R0] \
  u_part1 [list 0.0 $part_height R0] \
  u_part2 [list 0.0 $upper_y MX] \
  u_part3 [list 0.0 [expr {$upper_y + $part_height}] MX] \
  u_part4 [list $right_x [expr {$upper_y + $part_height}] R180] \
  u_part5 [list $right_x $upper_y R180] \
  u_part6 [list $right_x $part_height MY] \
  u_part7 [list $right_x 0.0 MY]]
foreach {name spot} $placement {
  lassign $spot x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [to_dbu $x] || [$box yMin] != [to_dbu $y]} {
    error "$name is at [$box xMin] [$box yMin], not at $x $y um"
  }
}

# HALOS AND TAPS
# Rows keep 0.54 um (ten sites, two rows) from the partitions, which leaves their edge pins reachable.
set halo_x [expr {10 * $site_width}]
set halo_y [expr {2 * $row_height}]
foreach name $partitions {
  odb::dbBox_create [$block findInst $name] [to_dbu $halo_x] [to_dbu $halo_y] [to_dbu $halo_x] [to_dbu $halo_y]
}
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) $halo_x
set ::env(MACRO_ROWS_HALO_Y) $halo_y
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# PINS
# Each face link on its own edge: link_n and link_s at the spine, link_w and link_e at the ends of the
# middle channel. Clocks, resets and scan sit at the foot of the spine. The NoC port sits on the south
# edge below the inner half of the west arm, where the NoC bridge stands, so that its wires rise on M7 over
# p0 and p1 to the bridge and leave the spine's south half to the stops (runs/lbm_tile_place_7.rst and
# runs/lbm_tile_place_8.rst); it is also nearer the router at the south-west corner than the spine. North and south pins are on M7, which the top may use
# over the partitions. The pin placer blocks every slot over a block, whatever its layers, so the pins
# are placed here on every other track, in name order so that each bus stays in bit order. West and east
# pins are on M4 and M6, which are free only in the channel.
proc port_names {pattern} {
  return [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    $term getName
  }]]
}
proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
proc place_pin_row {names layer edge first step} {
  global tile_width tile_height
  set position $first
  foreach name $names {
    switch $edge {
      bottom {lassign [list $position 0.0 {0.032 0.4}] x y size}
      top {lassign [list $position $tile_height {0.032 0.4}] x y size}
      left {lassign [list 0.0 $position [list 0.4 [expr {$layer eq "M4" ? 0.024 : 0.032}]]] x y size}
      right {lassign [list $tile_width $position [list 0.4 [expr {$layer eq "M4" ? 0.024 : 0.032}]]] x y size}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

set spine_middle [expr {$part_width + $spine_width / 2}]
set pitch_m7 0.128
set clock_x [track [expr {$spine_middle - 1.0}] 0.016 0.064]
place_pin_row {clk_core clk_noc} M7 bottom $clock_x -$pitch_m7

set foot_pins [concat [port_names rst_*] [port_names scan_*] [port_names test_mode]]
set last [place_pin_row $foot_pins M7 bottom [expr {$clock_x - 3 * $pitch_m7}] -$pitch_m7]
# The NoC pins are spread below the bridge's stretch of the west arm, at the arm's inner end, so that each
# net rises to its flops with little horizontal run: over p0 the top has only the M6 tracks between the
# partition's wires.
set noc_pins [port_names noc_*]
set noc_low [expr {0.48 * $part_width}]
set noc_high [expr {0.96 * $part_width}]
set noc_step [expr {floor(($noc_high - $noc_low) / [llength $noc_pins] / 0.064) * 0.064}]
set noc_first [track $noc_low 0.016 0.064]
set noc_last [place_pin_row $noc_pins M7 bottom $noc_first $noc_step]
puts [format "pins: NoC %.2f to %.2f um on the south edge, %.3f um apart" $noc_first \
  [expr {$noc_last - $noc_step}] $noc_step]
set link_s_first [expr {$clock_x + 2 * $pitch_m7}]
set link_s_last [place_pin_row [port_names link_s_*] M7 bottom $link_s_first $pitch_m7]
puts [format "pins: south %.2f to %.2f um, spine %.2f to %.2f um" $last $link_s_last $part_width \
  [expr {$part_width + $spine_width}]]

set link_n [port_names link_n_*]
set link_n_first [track [expr {$spine_middle - [llength $link_n] * $pitch_m7 / 2}] 0.016 0.064]
set last [place_pin_row $link_n M7 top $link_n_first $pitch_m7]
puts [format "pins: north %.2f to %.2f um" $link_n_first $last]

# West and east: half the pins on every other M4 track of the channel, the rest on every other M6 track.
# The pins may use the channel's whole height, since the halo only keeps rows off the partitions.
set channel_low [expr {2 * $part_height}]
set channel_high [expr {2 * $part_height + $channel_height - 0.1}]
foreach {edge pattern} {left link_w_* right link_e_*} {
  set names [port_names $pattern]
  set half [expr {([llength $names] + 1) / 2}]
  set m4_first [track [expr {$channel_low + 0.1}] 0.012 0.048]
  set m6_first [track [expr {$channel_low + 0.1}] 0.016 0.064]
  set m4_last [place_pin_row [lrange $names 0 [expr {$half - 1}]] M4 $edge $m4_first 0.096]
  set m6_last [place_pin_row [lrange $names $half end] M6 $edge $m6_first 0.128]
  set top_pin [expr {max($m4_last - 0.096, $m6_last - 0.128)}]
  if {$top_pin > $channel_high} {
    error [format "%s pins reach %.2f um, past the channel's %.2f um" $pattern $top_pin $channel_high]
  }
}

write_db $::env(STAGE_OUT)
