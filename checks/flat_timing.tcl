# FLAT DESIGN
# Both final netlists are linked into one tile, and each copy of the partition reads the partition's own
# parasitics under its instance path. The partition's netlist must come first, so that the tile's
# instances find its module and not a timing view.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design lbm_tile

set partitions [lsort [lmap cell [get_cells -filter "ref_name == lbm_part" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  error "expected eight partitions, found [llength $partitions]"
}
read_spef $::env(TILE_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# Every net with a driver and a load must have its parasitics, or the figures below rest on nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation summary in the report"
}
set failures {}
if {$unannotated > 0} {
  lappend failures "$unannotated nets without parasitics"
}

# SLACK
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
foreach {kind side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  puts [format "flat %s %s %s: worst slack %.1f ps" $::env(MODE) $::env(CORNER) $kind [expr {$slack * 1e12}]]
  if {$slack < 0} {
    lappend failures "$kind slack [format %.1f [expr {$slack * 1e12}]] ps"
  }
}
if {[llength $failures] > 0} {
  puts "FAIL flat timing $::env(MODE) $::env(CORNER): [join $failures {, }]"
  exit 1
}
puts "PASS flat timing $::env(MODE) $::env(CORNER)"
