set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set trunk_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx2_ASAP7_75t_L

# THE CROSS
# The spine lies between the two columns of partitions and the channel between the upper and lower
# pairs. The centre of the cross is where they meet.
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die xMin]
set spine_high [$die xMax]
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lbm_part"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  }
  if {[$box yMax] <= $middle_y} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set centre_x [expr {($spine_low + $spine_high) / 2}]
set centre_y [expr {($channel_low + $channel_high) / 2}]
puts [format "trunk: spine %.2f to %.2f um, channel %.2f to %.2f um" [expr {double($spine_low) / $dbu}] \
  [expr {double($spine_high) / $dbu}] [expr {double($channel_low) / $dbu}] [expr {double($channel_high) / $dbu}]]

# CELLS AND NETS
# New cells go on the site and row grid, centred on the point given. Detailed placement legalizes them
# together with the tree's own buffers.
proc place_centre {inst x y} {
  global core site
  set width [$site getWidth]
  set height [$site getHeight]
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation [expr {[$core xMin] + round(($x - [$core xMin]) / double($width)) * $width}] \
    [expr {[$core yMin] + round(($y - [$core yMin]) / double($height)) * $height}]
  $inst setPlacementStatus PLACED
}

# A net never takes its buffer's name: Verilog readers refuse a cell and a wire of one name.
proc clock_buffer {name x y input} {
  global block trunk_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  place_centre $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found item_x item_y
    set x [expr {$x + $item_x / [llength $iterms]}]
    set y [expr {$y + $item_y / [llength $iterms]}]
  }
  return [list $x $y]
}

# A line of repeaters at most pitch apart, from the start to the end. Returns the net at the end.
proc repeater_line {name from to pitch input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $pitch)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set net [clock_buffer ${name}_$i [expr {$x0 + ($x1 - $x0) * $i / $count}] \
      [expr {$y0 + ($y1 - $y0) * $i / $count}] $net]
  }
  return $net
}

# A balanced binary tree over points on a line. Each node sits at the mean of the points below it, so
# every path from the root to a point has the same length. Returns the leaf nets in point order.
proc line_tree {name points input} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }
  set net [clock_buffer $name $x $y $input]
  if {[llength $points] == 1} {
    return [list $net]
  }
  set half [expr {[llength $points] / 2}]
  return [concat [line_tree ${name}0 [lrange $points 0 [expr {$half - 1}]] $net] \
    [line_tree ${name}1 [lrange $points $half end] $net]]
}

# ROOT AND SPINE
# A root buffer beside the clock pin at the foot of the spine drives a repeater line up to the centre.
# There the trunk splits into a feed for the partitions and one for the top, so that the two share as
# much of the tree as they can and on-chip variation is charged only on the rest.
set clock_net [[$block findBTerm clk_core] getNet]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set sinks [clock_loads $clock_net]
foreach iterm $sinks {
  $iterm disconnect
}
set foot [list $pin_x [expr {[$core yMin] + [$site getHeight]}]]
set root [clock_buffer clock_trunk_root {*}$foot $clock_net]
set spine_pitch [expr {50 * $dbu}]
set spine [repeater_line clock_trunk_spine $foot [list $centre_x $centre_y] $spine_pitch $root]
set partition_feed [clock_buffer clock_trunk_part $centre_x $centre_y $spine]
set top_feed [clock_buffer clock_trunk_top $centre_x $centre_y $spine]

# PARTITIONS
# The partitions' clock pins face each other across the spine in four rows. A binary tree over the
# rows drives each row's pair of pins from one buffer.
set rows {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "lbm_part"} {
    lassign [$iterm getAvgXY] found x y
    dict lappend rows $y $iterm
  }
}
set row_points [lmap y [lsort -integer [dict keys $rows]] {list $centre_x $y}]
foreach leaf [line_tree clock_trunk_part_row $row_points $partition_feed] point $row_points {
  foreach iterm [dict get $rows [lindex $point 1]] {
    $iterm connect $leaf
  }
}

# TOP
# One buffer for each arm of the cross drives a binary tree over the arm's taps. The taps are evenly
# spaced, about one every 32 um.
set tap_pitch [expr {32 * $dbu}]
set arms [list \
  north [list 0 1 [expr {[$core yMax] - $centre_y}]] \
  south [list 0 -1 [expr {$centre_y - [$core yMin]}]] \
  west [list -1 0 [expr {$centre_x - [$core xMin]}]] \
  east [list 1 0 [expr {[$core xMax] - $centre_x}]]]
set taps {}
dict for {arm direction} $arms {
  lassign $direction dx dy length
  set count [expr {int(round($length / double($tap_pitch)))}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set distance [expr {($i + 0.5) * $length / $count}]
    lappend points [list [expr {$centre_x + $dx * $distance}] [expr {$centre_y + $dy * $distance}]]
  }
  set feed [clock_buffer clock_trunk_$arm $centre_x $centre_y $top_feed]
  foreach leaf [line_tree clock_trunk_${arm}_tap $points $feed] point $points {
    dict set taps [$leaf getName] $point
  }
}
puts "trunk: [dict size $taps] taps"

# SINKS TO TAPS
# Each flop goes to its nearest tap. A clock gate hangs on the net that feeds its tap, one level up, so
# that the gate stands in for the tap buffer.
proc nearest_tap {iterm} {
  global taps
  lassign [$iterm getAvgXY] found x y
  set best {}
  dict for {leaf point} $taps {
    lassign $point tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  return [lindex $best 1]
}

proc tap_distance {first second} {
  global taps
  lassign [dict get $taps $first] x0 y0
  lassign [dict get $taps $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc tap_feed {leaf} {
  global block
  set tap [[[$block findNet $leaf] getFirstOutput] getInst]
  return [[$tap findITerm A] getNet]
}

# The flops of one gate can lie along half an arm. The gate is therefore copied for each tap that
# serves at least min_gated of its flops, and each copy is placed among its flops. Flops at other taps
# join the copy at the nearest of those taps. A gate with no such tap stays whole, at its largest group.
set min_gated 4
set core_groups [lmap leaf [dict keys $taps] {$block findNet $leaf}]
set gate_count 0
set copy_count 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "lbm_part"} continue
  if {![is_clock_gate $inst]} {
    $iterm connect [$block findNet [nearest_tap $iterm]]
    continue
  }
  incr gate_count
  set gated [[output_pin $inst] getNet]
  set by_tap {}
  foreach load [clock_loads $gated] {
    dict lappend by_tap [nearest_tap $load] $load
  }
  set kept [dict keys [dict filter $by_tap script {leaf loads} {expr {[llength $loads] >= $min_gated}}]]
  if {![llength $kept]} {
    set kept [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [dict map {leaf loads} $by_tap {llength $loads}]] 0]
  }
  set members {}
  dict for {leaf loads} $by_tap {
    set home [lindex [lsort -real -index 1 [lmap other $kept {list $other [tap_distance $leaf $other]}]] 0 0]
    dict lappend members $home {*}$loads
  }

  set gate $inst
  set output $gated
  dict for {leaf loads} $members {
    if {$gate eq ""} {
      incr copy_count
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$copy_count]
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          [$gate findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set output [odb::dbNet_create $block [$gated getName]_clone$copy_count]
      $output setSigType CLOCK
      [output_pin $gate] connect $output
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
    }
    [$gate findITerm [[$iterm getMTerm] getName]] connect [tap_feed $leaf]
    place_centre $gate {*}[centroid $loads]
    lappend core_groups $output
    set gate ""
  }
}
puts "trunk: $gate_count clock gates on clk_core, $copy_count copies added"

# NOC CLOCK
# clk_noc serves only the bridge at the foot of the spine. One buffer there feeds the clock gates and
# one tap for the ungated flops, as on the core trunk.
set noc_net [[$block findBTerm clk_noc] getNet]
lassign [[$block findBTerm clk_noc] getFirstPinLocation] found noc_x noc_y
set noc_sinks [clock_loads $noc_net]
foreach iterm $noc_sinks {
  $iterm disconnect
}
set noc_root [clock_buffer clock_trunk_noc_root $noc_x [lindex $foot 1] $noc_net]
set noc_groups {}
set noc_flops {}
foreach iterm $noc_sinks {
  if {[is_clock_gate [$iterm getInst]]} {
    $iterm connect $noc_root
    lappend noc_groups [[output_pin [$iterm getInst]] getNet]
  } else {
    lappend noc_flops $iterm
  }
}
set noc_tap [clock_buffer clock_trunk_noc_tap {*}[centroid $noc_flops] $noc_root]
foreach iterm $noc_flops {
  $iterm connect $noc_tap
}
lappend noc_groups $noc_tap

# TREES BELOW THE TAPS
# Only the listed nets get a tree, so the trunk keeps its shape, and every gated net that a gate does not
# drive alone (below) must be listed.
# The option takes the names as one string, in which escaped brackets stay as they are.
# A clock gate whose group has at most direct_max flops drives them itself as ICGx4, with no tree below it.
# The tree builder gave each such group a BUFx12f root and one or two levels of buffers more, and the tile's
# arms had no room for them. On placement L this halved the global route's overflow after the tree (21,825
# to 11,598), and the slowest of those flops' clocks switched in 55.2 ps at TT on wires estimated from the
# placement, against the 60 ps limit (runs/lbm_tile_place_8.rst).
set direct_max 24
set tree_nets {}
set direct_count 0
foreach net [concat $core_groups $noc_groups] {
  set driver [[$net getFirstOutput] getInst]
  if {[is_clock_gate $driver] && [llength [clock_loads $net]] <= $direct_max} {
    set name [[$driver getMaster] getName]
    set bigger [[ord::get_db] findMaster [regsub {^ICGx1_} $name ICGx4_]]
    if {$bigger eq "NULL"} {
      error "no larger clock gate for $name"
    }
    $driver swapMaster $bigger
    incr direct_count
    continue
  }
  lappend tree_nets $net
}
puts "trunk: $direct_count clock gates drive their flops without a tree"
set leaf_names [lmap net $tree_nets {$net getName}]
clock_tree_synthesis -clk_nets [join $leaf_names " "] -sink_clustering_enable -root_buf $trunk_buffer \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# BALANCE
# The tree builder balances each listed net on its own. Every group (the ungated flops of a tap, the
# flops of a gate) is padded with buffers up to its clock's mean arrival. The top's trunk is then padded
# until its flops arrive the partitions' internal insertion delay after the partitions' clock pins.
# Arrivals are the late ones at the slow corner, on wires estimated from the placement.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# The sum and the number of the sinks' arrivals below a net, through the tree's buffers.
proc group_arrival {net} {
  set sum 0.0
  set count 0
  foreach load [clock_loads $net] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      # The tree builder's dummy loads drive nothing.
      set below [[output_pin $inst] getNet]
      if {$below eq "NULL"} continue
      lassign [group_arrival $below] below_sum below_count
      set sum [expr {$sum + $below_sum}]
      incr count $below_count
    } else {
      set sum [expr {$sum + [arrival $inst [[$load getMTerm] getName]]}]
      incr count
    }
  }
  return [list $sum $count]
}

# Means of the groups, and the mean over all their sinks.
proc group_means {nets} {
  set means {}
  set total 0.0
  set count 0
  foreach net $nets {
    lassign [group_arrival $net] sum number
    if {!$number} continue
    dict set means $net [expr {$sum / $number}]
    set total [expr {$total + $sum}]
    incr count $number
  }
  return [list $means [expr {$total / $count}]]
}

# Puts count buffers in series in front of the clock input of the cell that drives net. Every pad then
# drives one input of about the same size, so that pads of one round add equal delays.
set pad_count 0
set first_pad ""
proc pad_driver {net count} {
  global pad_buffer pad_count first_pad dbu
  set inst [[$net getFirstOutput] getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
  lassign [$inst getLocation] x y
  for {set i 1} {$i <= $count} {incr i} {
    incr pad_count
    insert_buffer -load_pins $pin -buffer_cell $pad_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_trunk_pad$pad_count -net_name clock_trunk_pad$pad_count
    if {$first_pad eq ""} {
      set first_pad [[[$input getNet] getFirstOutput] getInst]
    }
  }
}

proc pad_delay {} {
  global first_pad
  return [expr {[arrival $first_pad Y] - [arrival $first_pad A]}]
}

# Two rounds, the first on a guessed pad delay and the second on the measured one, and a last look.
set delay 20.0
foreach round {1 2 3} {
  foreach {clock nets} [list clk_core $core_groups clk_noc $noc_groups] {
    lassign [group_means $nets] means target
    set padded 0
    dict for {net mean} $means {
      set count [expr {int(round(($target - $mean) / $delay))}]
      if {$round < 3 && $count > 0} {
        pad_driver $net $count
        incr padded
      }
    }
    set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
    puts [format "trunk: %s groups %.1f to %.1f ps (%s), mean %.1f ps, %d padded" $clock \
      [tcl::mathfunc::min {*}[dict values $means]] [dict get $means $latest] [$latest getName] $target $padded]
  }
  estimate_parasitics -placement
  if {$pad_count} {
    set delay [pad_delay]
  }
}

# The view's clock tree paths give the partition's earliest and latest internal arrival. Their midpoint
# stands in for the mean arrival at its registers, which its port budgets count from.
set insertion {}
foreach library $::env(LIBS_SLOW) {
  if {[file extension $library] ne ".lib"} continue
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp {cell \("?lbm_part"?\)(.*)} $text found cell_text]} continue
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
  foreach type {min max} {
    regexp $type$pattern $cell_text found value
    lappend insertion $value
  }
}
if {[llength $insertion] != 2} {
  error "no clock tree paths for lbm_part in the slow views"
}
set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

# The feed of the earlier side is padded at the centre. The first round pads three quarters of the gap
# on the groups' pad delay, and each later round the rest, on the delay that the round before gave.
set partition_pins [concat {*}[dict values $rows]]
set previous {}
foreach round {1 2 3 4 5} {
  set partition_arrival 0.0
  foreach iterm $partition_pins {
    set partition_arrival [expr {$partition_arrival + [arrival [$iterm getInst] clk_core] / [llength $partition_pins]}]
  }
  set top_arrival [lindex [group_means $core_groups] 1]
  set missing [expr {$partition_arrival + $insertion - $top_arrival}]
  if {$round == 1} {
    set count [expr {int(0.75 * abs($missing) / $delay)}]
  } else {
    set delay [expr {abs($previous - $missing) / $count}]
    if {$delay < 1.0} {
      error [format "trunk: %d pads moved the top against the partitions by %.1f ps" $count [expr {$delay * $count}]]
    }
    set count [expr {int(round(abs($missing) / $delay))}]
  }
  puts [format "trunk: partition pins %.1f ps + %.1f ps inside, top flops %.1f ps, %d pads of %.1f ps" \
    $partition_arrival $insertion $top_arrival $count $delay]
  if {$round == 5 || $count == 0} break
  set feed [expr {$missing > 0 ? $top_feed : $partition_feed}]
  pad_driver $feed $count
  estimate_parasitics -placement
  set previous $missing
}
puts "trunk: $pad_count pad buffers"
