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
# Every net with a driver and a load must have its parasitics, or the figures below rest on nothing. The
# report also lists drivers whose net has no load (the tree's dummy loads, spare cells' outputs, unused
# outputs), which carry no timing: each listed driver is looked up, and one whose net reaches an input pin
# or an output port counts as unannotated. A listed name that cannot be found is a failure too.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed ""
set partial ""
set drivers {}
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listed $count
    set section drivers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set section partial
  } elseif {$section eq "drivers" && [string trim $line] ne ""} {
    lappend drivers [string trim $line]
  }
}
if {$listed eq "" || $partial eq ""} {
  error "no annotation summary in the report"
}
if {[llength $drivers] != $listed} {
  error "annotation report lists [llength $drivers] drivers, its summary says $listed"
}
set unannotated 0
set loadless 0
set unknown 0
set examples {}
# Looking up every name takes minutes at this size, so the search stops at the thousandth loaded net.
set search_limit 1000
foreach name $drivers {
  if {$unannotated + $unknown >= $search_limit} {
    break
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    incr unknown
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net] == 1} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr loadless
  } else {
    incr unannotated
    if {[llength $examples] < 5} {
      lappend examples $name
    }
  }
}
set bound [expr {$unannotated + $unknown >= $search_limit ? "at least " : ""}]
puts "annotation: $listed drivers listed without parasitics: $loadless of those searched drive no load,\
  $bound$unannotated drive loads ([join $examples {, }]), $unknown not found; $partial partially annotated"
set failures {}
if {$unannotated > 0} {
  lappend failures "$bound$unannotated loaded nets without parasitics"
}
if {$unknown > 0} {
  lappend failures "$unknown listed drivers not found in the design"
}
if {$partial > 0} {
  lappend failures "$partial nets partially annotated"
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
