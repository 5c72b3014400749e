source $::env(FLOW_SCRIPTS)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Rails on M1 and M2 in the rows of the spine and the channel. M7 straps run across the whole tile and take
# the rails down through stacked vias where they cross the spine and the channel. M8 and M9 carry the
# power from the bumps, whose pads stand 50 um apart per rail, so each rail gets a strap every 25 um. The
# tile's supply pins are its M9 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins M9
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid tile -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
# The M9 pairs are centred on the bump columns, which are centred on the die, so that every pad covers a
# strap of its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set m9_offset [expr {fmod($die_centre_x - [$core xMin] / double($dbu) - 1.6 + 250.0, 25.0)}]
add_pdn_stripe -grid tile -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset $m9_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M7}
add_pdn_connect -grid tile -layers {M7 M8}
# Stock via arrays between M8 and M9 break the wire rules of the GDS, so the cuts are set apart.
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The M7 straps land on the partitions' M6 straps, which are their supply pins. Stock via arrays between M6
# and M7 break the V6 spacing rule, so the cuts are set apart here too.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells lbm_part -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $::env(STAGE_OUT)
