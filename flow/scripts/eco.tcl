source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# PARASITICS
# Every routed net is timed on its extracted wires. Nets that the repairs create have no parasitics until
# they are routed (EST-0027), which the margins below allow for.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUT)]_in.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# PORT NET NAMES
# A net that carries a port's name without being the port's net is tied to the port by write_verilog.
# Rounds before the output-port fix left such nets, which are renamed here.
set renamed_nets 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename eco_port_source_$renamed_nets
    incr renamed_nets
  }
}
puts "eco: $renamed_nets nets with a port's name renamed"

# PLACEMENT BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The global route is taken from the guides that the database keeps, so that only nets whose pins change
# are routed again. A full global route here would give every net new guides, and the detailed router
# then routes every net again.
remove_fillers
global_route -start_incremental

# TREE BRANCHES
# The tree builder can leave a branch buffer far from its loads, on the nearest free site beside an SRAM.
# Route 9 had two level-5 buffers 125 and 133 um west of their leaves, and the registers below them were
# clocked 60 to 90 ps after the others, port registers among them. Such a buffer moves to its loads'
# centre with the dummy loads beside it, and hangs on the buffer of its parent's depth that lies nearest
# that centre. Five more lay 60 to 102 um away with their registers inside the port window; they stay,
# since each move shifts every path of its registers. A moved or rehung buffer's nets have no parasitics
# until they are routed, so the round after it repairs the paths of its registers.
proc clock_buffer_path {inst} {
  set path {}
  while {1} {
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} {
      return $path
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $path
    }
    lappend path $inst
  }
}

proc output_net {inst} {
  [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet
}

proc get_clock_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# The tree buffer of the same root and of the depth of the first buffer on the path that lies nearest a point
proc nearest_tree_node {path x y} {
  global tree_nodes
  set depth [llength $path]
  set root [lindex $path end]
  set nearest [lindex $path 0]
  set best ""
  foreach candidate $tree_nodes {
    set candidate_path [clock_buffer_path $candidate]
    if {[llength $candidate_path] != $depth - 1 || [lindex [concat $candidate $candidate_path] end] ne $root} continue
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $candidate
    }
  }
  return [list $nearest $best]
}

proc hang_clock_buffer {inst parent} {
  set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  $input disconnect
  $input connect [output_net $parent]
}

set branch_distance [expr {120 * [$block getDbUnitsPerMicron]}]
set tree_nodes {}
foreach inst [get_clock_buffers] {
  set net [output_net $inst]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      lappend tree_nodes $inst
      break
    }
  }
}
set moved_branches 0
foreach inst $tree_nodes {
  set net [output_net $inst]
  set xs {}
  set ys {}
  set dummies {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {[string match clkload* [[$load getInst] getName]]} {
      lappend dummies [$load getInst]
      continue
    }
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} continue
  set centre_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set centre_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) < $branch_distance} continue

  set path [clock_buffer_path $inst]
  if {[llength $path] == 0} continue
  set parent [lindex $path 0]
  lassign [nearest_tree_node $path $centre_x $centre_y] nearest
  foreach cell [concat $inst $dummies] {
    $cell setLocation $centre_x $centre_y
    $cell setPlacementStatus PLACED
  }
  if {$nearest ne $parent} {
    hang_clock_buffer $inst $nearest
  }
  puts "eco: [$inst getName] moved [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / [$block getDbUnitsPerMicron]}] um\
    to its loads, fed by [$nearest getName] in place of [$parent getName]"
  incr moved_branches
}
puts "eco: $moved_branches tree branches moved"

# A tree buffer far from its parent, a leaf among them, is hung on the buffer of its parent's depth nearest
# to it, where that one lies within a fifth of the distance. Route 9 had such leaves 100 to 123 um from
# their level-5 buffers, and their port registers were clocked up to 73 ps after the mean.
set rehung 0
foreach inst [get_clock_buffers] {
  set path [clock_buffer_path $inst]
  if {[llength $path] == 0} continue
  set parent [lindex $path 0]
  lassign [$inst getLocation] x y
  lassign [$parent getLocation] parent_x parent_y
  set distance [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
  if {$distance < 100 * [$block getDbUnitsPerMicron]} continue
  lassign [nearest_tree_node $path $x $y] nearest best
  if {$nearest eq $parent || $best > $distance / 5} continue
  hang_clock_buffer $inst $nearest
  puts "eco: [$inst getName] fed by [$nearest getName] in place of [$parent getName],\
    [expr {$distance / [$block getDbUnitsPerMicron]}] um away"
  incr rehung
}
puts "eco: $rehung tree buffers hung on a nearer parent"

# CLOCK LEAVES
# A leaf whose sinks are spread over a lane register's rows reaches the clock slew limit on its far sinks
# through the wire alone. Such a leaf is split in two halves along its longer side, each behind its own
# buffer at the half's centre, so that both halves keep the same insertion delay.
set leaf_slew_limit [expr {[info exists ::env(ECO_LEAF_SLEW)] ? $::env(ECO_LEAF_SLEW) : 58.0}]
set leaf_buffer BUFx12f_ASAP7_75t_L
set slow_leaves [dict create]
set slow_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $leaf_slew_limit} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_leaves [$net getName] $net
    dict lappend slow_pins [$net getName] [sta::sta_to_db_pin $pin]
  }
}
set split_leaves 0
set far_sink_nets {}
foreach net [dict values $slow_leaves] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  # A net too small to split is left to the far sinks' repair below.
  if {[llength $sinks] < 4} {
    lappend far_sink_nets $net
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set index 0
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set iterm [lindex $sink 0]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group] / double([$block getDbUnitsPerMicron])}]
    set y [expr {$sum_y / [llength $group] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name eco_leaf_${split_leaves}_$index -net_name eco_leaf_net_${split_leaves}_$index
    incr index
  }
  incr split_leaves
}
puts "eco: $split_leaves clock leaves split"

# FAR CLOCK SINKS
# A clock net of two or three sinks whose far sink is over the slew limit detours when the clock layers
# between its buffer and that sink are full. In route 9's lane some fifty tree buffers and fourteen clock
# gates stand within 10 um of each other (x = 224 to 233 um, y = 36 to 45 um), M6 is closed over the lane,
# and four two-sink nets from there ran about 150 um round a loop to a sink 18 to 22 um away (194 ps);
# a new guide, and routing them as signal nets, gave the same loop. The far sink leaves the cluster: it
# moves to the leaf net of its own clock gate's tree whose nearest sink lies nearest to it, directly where
# that net's buffer has as many buffers above it as the sink's old one, and behind a new buffer beside the
# sink where it has one fewer, so that the sink keeps its count of buffers. The net keeps the clock type.
proc input_term {inst} {
  lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0
}

# Leaf nets under a tree's root net: nets that clock a register, a latch or a memory directly
proc tree_leaf_nets {root_net} {
  set leaves {}
  set frontier [list $root_net]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend frontier $out
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

set far_sinks 0
foreach net $far_sink_nets {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  # The over-limit sink farthest from the buffer
  set far ""
  set far_distance -1
  foreach iterm [dict get $slow_pins [$net getName]] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  if {$far eq "" || [llength [$net getITerms]] < 3} continue
  set path [clock_buffer_path $driver]
  set depth [llength $path]
  set top [lindex [concat $driver $path] end]
  set root_net [[input_term $top] getNet]
  lassign [[$far getInst] getLocation] far_x far_y
  set best ""
  set best_distance ""
  foreach leaf [tree_leaf_nets $root_net] {
    if {$leaf eq $net} continue
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set leaf_depth [llength [clock_buffer_path $leaf_driver]]
    if {$leaf_depth != $depth && $leaf_depth != $depth - 1} continue
    foreach load [$leaf getITerms] {
      if {![$load isInputSignal] || [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} continue
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $far_x) + abs($y - $far_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
        set best_depth $leaf_depth
      }
    }
  }
  if {$best eq "" || $best_distance >= $far_distance} {
    puts "eco: [[$far getInst] getName] has no nearer leaf in its tree and stays on [$net getName]"
    continue
  }
  $far disconnect
  if {$best_depth == $depth} {
    $far connect $best
    set how "on [$best getName]"
  } else {
    set index 0
    while {[$block findInst eco_far_$index] ne "NULL" || [$block findNet eco_far_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_far_$index]
    $buffer setLocation $far_x $far_y
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block eco_far_net_$index]
    $far_net setSigType CLOCK
    [input_term $buffer] connect $best
    [lindex [lmap term [$buffer getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] connect $far_net
    $far connect $far_net
    set how "behind eco_far_$index on [$best getName]"
  }
  # Route 9's rounds before this repair gave such nets the signal type.
  $net setSigType CLOCK
  set driver_term [$net getFirstOutput]
  $driver_term disconnect
  $driver_term connect $net
  puts "eco: [[$far getInst] getName] [expr {$far_distance / [$block getDbUnitsPerMicron]}] um from\
    [$driver getName] moved $how, [expr {$best_distance / [$block getDbUnitsPerMicron]}] um from its nearest sink"
  incr far_sinks
}
puts "eco: $far_sinks far clock sinks moved"

# SLEW AND CAPACITANCE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The margin is a share of the limit. A later round takes a larger one, since routing every net again moves
# slews by a few percent (7 pins 1 to 6 ps over the limit after route 7's second round).
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
repair_design -slew_margin $slew_margin -cap_margin 10

# PORT BUFFERS
# Timing repair can take out a port's buffer, which leaves the port on logic. Each such port gets a
# buffer next to its pin again, kept from further repair. The tile's NoC pins stay unbuffered
# (noc_nets.tcl).
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers 0
set port_buffer_names {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  if {[llength [get_clocks -quiet [$bterm getName]]] > 0 || [$net isDoNotTouch]} {
    continue
  }
  set on_logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set on_logic 1
    }
  }
  if {!$on_logic} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set name eco_port_$port_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  set inner [odb::dbNet_create $block eco_port_net_$port_buffers]
  # The port keeps its net, and with it the net's name. A net that left the port and kept the port's name
  # came out of write_verilog tied to the port by an assign, and fought the buffer that drives the port.
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] \
    [expr {round($y * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  lappend port_buffer_names $name
  incr port_buffers
}
global_connect
foreach name $port_buffer_names {
  set_dont_touch [get_cells $name]
}
puts "eco: $port_buffers port buffers"

# SETUP AND HOLD
# As in the tree stage, with the shift mode's hold repaired under its case analysis. The hold margin
# leaves room for flat timing, which reads hold inside a block a few picoseconds worse than the block alone.
source $::env(FLOW_SCRIPTS)/noc_nets.tcl
# The last round takes a wider setup margin (ECO_SETUP_MARGIN), since its routing moves setup by up to 30 ps.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_timing_beside_noc_nets -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use {HB*xp67_ASAP7*}

# Hold repair stops with RSZ-3009 on an input port whose only loads are kept buffers, since it finds no
# load to put a delay in front of. Such a port's net is kept during hold repair, so that the delay goes
# behind the buffer. Setup repair must not see it kept: it stops with ODB-0373 when it reconnects a pin
# on a kept net.
set kept_port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set kept 1
  foreach iterm $loads {
    if {![[$iterm getInst] isDoNotTouch]} {
      set kept 0
    }
  }
  if {$kept} {
    $net setDoNotTouch 1
    lappend kept_port_nets $net
  }
}
puts "eco: [llength $kept_port_nets] input port nets kept with their buffers during hold repair"
# Hold repair can leave a few endpoints (RSZ-0064). Each gets a delay cell in front of its pin.
set hold_leftovers 0
proc delay_hold_leftovers {} {
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    set name eco_hold_$::hold_leftovers
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [list $pin] -buffer_name $name \
      -net_name eco_hold_net_$::hold_leftovers -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    puts "eco: $name before [get_full_name $pin] ([sta::format_time [$path_end slack] 1] ps)"
    incr ::hold_leftovers
  }
}

repair_timing_beside_noc_nets -hold -hold_margin 10 -max_buffer_percent 5
delay_hold_leftovers
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing_beside_noc_nets -hold -hold_margin 10 -max_buffer_percent 5
delay_hold_leftovers
unset_case_analysis [get_ports {scan_en test_mode}]
foreach net $kept_port_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# The detailed router of this OpenROAD routes every net again over its old wires, whether or not the net
# keeps its guide (1.1 million violations in its first pass in both trials, against 4,907 in the route
# stage). So every signal net loses its wires and is routed again on its guides, which the incremental
# global route has renewed for the nets whose pins changed.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed_cells
  }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed_cells cells changed, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file [file rootname $::env(STAGE_OUT)]_congestion.rpt \
  -allow_congestion

# DETAILED ROUTE AND FILL
set iteration_args {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iteration_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route -output_drc [file rootname $::env(STAGE_OUT)]_drc.rpt -or_seed 42 -drc_report_iter_step 10 -verbose 1 \
  {*}$iteration_args
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(STAGE_OUT)
