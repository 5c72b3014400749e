source $::env(FLOW_SCRIPTS)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps at 5.4 um (twenty rows). The M6 straps are the partition's supply
# pins, which the tile's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# STRIP STRAPS
# The logic strips between SRAM columns hold the SRAMs' registers and clock buffers, and their rows end at
# the halos, so a row end can lie up to 5 um from the nearest strap of the core pitch. A strap pair just
# inside each end of a strip's rows keeps the strip's static IR drop within the partition's share.
set halo_x 1.08
set halo_y 0.54
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -unique -integer -index 0 $columns]
for {set i 1} {$i < [llength $columns]} {incr i} {
  set strip_left [expr {[lindex $columns $i-1 1] / double($dbu) + $halo_x}]
  set strip_right [expr {[lindex $columns $i 0] / double($dbu) - $halo_x}]
  if {$strip_right <= $strip_left} continue
  # the offset is the centre of the pair's first (VSS) strap, whose VDD partner lies 0.192 um east
  foreach offset [list [expr {$strip_left + 0.16}] [expr {$strip_right - 0.352}]] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
      -offset [format %.3f [expr {$offset - $core_x}]]
  }
}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their width, and M5 straps cross them at the core pitch.
# The grid's halo is the placement halo of the floorplan. A wider halo stops the core's M5 straps short of
# the first row beside an SRAM, whose rails are then fed only along M2 from the strips, up to 40 um away.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $::env(STAGE_OUT)
