source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# SPARE CELLS
# A spare is free while its output drives nothing (a flop: while its D sits on the set's tie net). The set's
# tie net and its gates are dont_touch, which odb enforces, so a pin is moved off the tie only after both
# flags are cleared. The tie net gets its flag back once the patch is in.
set spare_master {
  INV   INVx1_ASAP7_75t_R   AND2  AND2x2_ASAP7_75t_R  OR2   OR2x2_ASAP7_75t_R  NAND2 NAND2x1_ASAP7_75t_R
  NOR2  NOR2x1_ASAP7_75t_R  XOR2  XOR2x1_ASAP7_75t_R  AO22  AO22x1_ASAP7_75t_R AOI22 AOI22x1_ASAP7_75t_R
  FLOP  SDFHx1_ASAP7_75t_R
}
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq "SDFHx1_ASAP7_75t_R"} {
    set data [[$inst findITerm D] getNet]
    set free [expr {$data ne "NULL" && [string match spare_*_low [$data getName]]}]
  } else {
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
  }
  if {$free && ![string match TIE* $master] && ![string match BUF* $master]} {
    dict lappend free_spares $master $inst
  }
}

proc take_spare {kind x y} {
  global free_spares spare_master
  set master [dict get $spare_master $kind]
  set best ""
  set best_distance inf
  foreach inst [dict get $free_spares $master] {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_a1: no free $master"
  }
  dict set free_spares $master [lsearch -inline -all -not -exact [dict get $free_spares $master] $best]
  return $best
}

# NETS AND PINS
# Every net whose pins change is listed, so that its wires are routed again.
set touched [dict create]
proc patch_net {name} {
  global block touched
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set touched $name $net
  return $net
}

proc move_pin {iterm net} {
  global touched
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

proc center_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# A patch gate takes the free spare of its kind nearest to the cells on its nets: the drivers of its inputs
# and, for an output that already has loads, those loads.
set spare_list {}
proc patch_gate {kind output pins {role ""}} {
  global block spare_list
  set near {}
  set input_nets {}
  foreach {pin name} $pins {
    if {![string match eco_a1_* $name] && [$block findNet $name] eq "NULL"} {
      error "eco_a1: no net $name in the A0 netlist"
    }
    set net [patch_net $name]
    lappend input_nets $pin $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend near [$iterm getInst]
      }
    }
  }
  set output_net [patch_net $output]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend near [$iterm getInst]
    }
  }
  lassign [center_of $near] x y
  set inst [take_spare $kind $x $y]
  foreach {pin net} $input_nets {
    move_pin [$inst findITerm $pin] $net
  }
  move_pin [$inst findITerm Y] $output_net
  set inputs [lmap {pin net} $input_nets {$net getName}]
  lappend spare_list [list $inst [expr {$role eq "" ? "$output = $kind ([join $inputs { }])" : $role}]]
  return $inst
}

# Synthesis names most of the A0 nets that the patch taps by number, and the numbers move whenever the A0
# RTL changes. They were found by their logic function in the routed netlist with flow/scripts/net_match.py,
# and a name that the database does not hold stops the script.

# The router works on the guides that the database keeps, and only the nets listed below get new ones.
global_route -start_incremental

# FREE-SLIP TARGET
# The A0 target array stays as it is and moves to eco_a1_array_a0_*. The patch forms the A1 array from it and
# drives the old nets, so the write-back address registers keep their loads. The offset cone's last gates
# take the keep mask of each component where they took the inverted parity.
for {set bit 0} {$bit < 5} {incr bit} {
  set net [$block findNet "u_addr_gen/target_array\\\[$bit\\\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm [patch_net eco_a1_array_a0_$bit]
    }
  }
  dict set touched [$net getName] $net
}

# LANE SELECT
# The write-back lane is the first pending one. Its qualification and normal axis are selected here from the
# pending-lane terms, one-hot, since wb_lane itself arrives too late for the offsets.
patch_gate AND2  eco_a1_pend1               {A u_addr_gen/_0059_ B {u_addr_gen/redirect\[1\]}}
patch_gate INV   eco_a1_pend4               {A u_addr_gen/_1379_}
patch_gate AND2  eco_a1_sel1                {A u_addr_gen/_1378_ B eco_a1_pend1}
patch_gate OR2   eco_a1_o23                 {A u_addr_gen/_2584_ B eco_a1_pend1}
patch_gate NOR2  eco_a1_sel2                {A eco_a1_o23 B u_addr_gen/_1379_}
patch_gate NOR2  eco_a1_sel3                {A eco_a1_o23 B eco_a1_pend4}
patch_gate AO22  eco_a1_qa                  {A1 u_addr_gen/_2584_ A2 u_addr_gen/u_resolver/_0552_ B1 eco_a1_sel1 B2 u_addr_gen/u_resolver/_0551_}
patch_gate AO22  eco_a1_qb                  {A1 eco_a1_sel2 A2 u_addr_gen/u_resolver/_0550_ B1 eco_a1_sel3 B2 u_addr_gen/u_resolver/_0610_}
patch_gate OR2   eco_a1_nq                  {A eco_a1_qa B eco_a1_qb}
patch_gate NOR2  eco_a1_q                   {A eco_a1_qa B eco_a1_qb}
patch_gate AO22  eco_a1_ha                  {A1 u_addr_gen/_2584_ A2 u_addr_gen/u_resolver/_0561_ B1 eco_a1_sel1 B2 u_addr_gen/u_resolver/_0560_}
patch_gate AO22  eco_a1_hb                  {A1 eco_a1_sel2 A2 u_addr_gen/u_resolver/_0559_ B1 eco_a1_sel3 B2 u_addr_gen/u_resolver/_0607_}
patch_gate OR2   eco_a1_nh                  {A eco_a1_ha B eco_a1_hb}
patch_gate NOR2  eco_a1_h                   {A eco_a1_ha B eco_a1_hb}
patch_gate AO22  eco_a1_la                  {A1 u_addr_gen/_2584_ A2 u_addr_gen/u_resolver/_0555_ B1 eco_a1_sel1 B2 u_addr_gen/u_resolver/_0554_}
patch_gate AO22  eco_a1_lb                  {A1 eco_a1_sel2 A2 u_addr_gen/u_resolver/_0553_ B1 eco_a1_sel3 B2 u_addr_gen/u_resolver/_0608_}
patch_gate OR2   eco_a1_nl                  {A eco_a1_la B eco_a1_lb}
patch_gate NOR2  eco_a1_l                   {A eco_a1_la B eco_a1_lb}

# KEEP MASK
# A reflected lane keeps only the normal component (even step) or only the tangential ones (odd step).
patch_gate OR2   eco_a1_ne_x                {A eco_a1_h B eco_a1_l}
patch_gate NAND2 eco_a1_ne_y                {A eco_a1_nh B eco_a1_l}
patch_gate NAND2 eco_a1_ne_z                {A eco_a1_h B eco_a1_nl}
patch_gate AND2  eco_a1_mx                  {A eco_a1_q B eco_a1_ne_x}
patch_gate AND2  eco_a1_my                  {A eco_a1_q B eco_a1_ne_y}
patch_gate AND2  eco_a1_mz                  {A eco_a1_q B eco_a1_ne_z}
patch_gate XOR2  eco_a1_keep_x              {A u_addr_gen/u_resolver/_1078_ B eco_a1_mx}
patch_gate XOR2  eco_a1_keep_xn             {A u_addr_gen/_1373_ B eco_a1_mx}
patch_gate XOR2  eco_a1_keep_y              {A u_addr_gen/u_resolver/_1078_ B eco_a1_my}
patch_gate XOR2  eco_a1_keep_z              {A u_addr_gen/u_resolver/_1078_ B eco_a1_mz}

# NORMAL CASES
patch_gate NOR2  eco_a1_cx                  {A eco_a1_nq B eco_a1_ne_x}
patch_gate NOR2  eco_a1_cy                  {A eco_a1_nq B eco_a1_ne_y}
patch_gate NOR2  eco_a1_cz                  {A eco_a1_nq B eco_a1_ne_z}
patch_gate NAND2 eco_a1_ne_3                {A eco_a1_h B eco_a1_l}
patch_gate NOR2  eco_a1_c3                  {A eco_a1_nq B eco_a1_ne_3}

# VELOCITY OF THE DIRECTION
# The offset cone already decodes which components of the direction are nonzero.
patch_gate AND2  eco_a1_nzx_ab              {A u_addr_gen/u_resolver/_0605_ B u_addr_gen/u_resolver/_1581_}
patch_gate AND2  eco_a1_nzx                 {A eco_a1_nzx_ab B u_addr_gen/u_resolver/_1582_}
patch_gate OR2   eco_a1_nzy                 {A u_addr_gen/u_resolver/_1583_ B u_addr_gen/u_resolver/_1589_}
patch_gate INV   eco_a1_zx_n                {A eco_a1_nzx}
patch_gate INV   eco_a1_zz_n                {A u_addr_gen/u_resolver/_1532_}
patch_gate NOR2  eco_a1_nyz_n               {A eco_a1_nzy B u_addr_gen/u_resolver/_1532_}
patch_gate NOR2  eco_a1_nxz_n               {A eco_a1_nzx B u_addr_gen/u_resolver/_1532_}
patch_gate NOR2  eco_a1_nxy_n               {A eco_a1_nzx B eco_a1_nzy}
patch_gate AND2  eco_a1_pl_xy               {A eco_a1_nzx B eco_a1_nzy}
patch_gate AND2  eco_a1_pl_yz               {A eco_a1_nzy B u_addr_gen/u_resolver/_1532_}
patch_gate NOR2  eco_a1_pl_x2               {A eco_a1_zx_n B eco_a1_nyz_n}
patch_gate NOR2  eco_a1_pl_z2               {A eco_a1_zz_n B eco_a1_nxy_n}
patch_gate NOR2  eco_a1_zx                  {A eco_a1_nzx B eco_a1_nyz_n}
patch_gate NOR2  eco_a1_zy                  {A eco_a1_nzy B eco_a1_nxz_n}
patch_gate NOR2  eco_a1_zz                  {A u_addr_gen/u_resolver/_1532_ B eco_a1_nxy_n}
patch_gate NAND2 eco_a1_valid               {A eco_a1_nxy_n B eco_a1_zz_n}

# ARRAY MASKS
# With E = array + 1, the array of a direction with one component flipped is E ^ 2 (the second), E ^ 3
# (the first) or E ^ 1 (both), minus one.
patch_gate AO22  eco_a1_m10                 {A1 eco_a1_cx A2 eco_a1_pl_x2 B1 eco_a1_cy B2 eco_a1_pl_yz}
patch_gate AO22  eco_a1_m11                 {A1 eco_a1_cy A2 eco_a1_pl_xy B1 eco_a1_cz B2 eco_a1_pl_z2}
patch_gate AOI22 eco_a1_m01a_n              {A1 eco_a1_cx A2 eco_a1_zx B1 eco_a1_cy B2 eco_a1_zy}
patch_gate AOI22 eco_a1_m01b_n              {A1 eco_a1_cz A2 eco_a1_zz B1 eco_a1_c3 B2 eco_a1_valid}
patch_gate NAND2 eco_a1_m01                 {A eco_a1_m01a_n B eco_a1_m01b_n}

# TARGET ARRAY
patch_gate OR2   eco_a1_flip0               {A eco_a1_m01 B eco_a1_m11}
patch_gate OR2   eco_a1_flip1               {A eco_a1_m01 B eco_a1_m10}
patch_gate XOR2  {u_addr_gen/target_array\[0\]} {A eco_a1_array_a0_0 B eco_a1_flip0}
patch_gate XOR2  {u_addr_gen/target_array\[1\]} {A eco_a1_array_a0_1 B eco_a1_flip1}
patch_gate AND2  eco_a1_w                   {A eco_a1_array_a0_1 B eco_a1_array_a0_0}
patch_gate NOR2  eco_a1_b00                 {A eco_a1_array_a0_1 B eco_a1_array_a0_0}
patch_gate INV   eco_a1_nt0                 {A eco_a1_array_a0_0}
patch_gate INV   eco_a1_nt1                 {A eco_a1_array_a0_1}
patch_gate NOR2  eco_a1_b01                 {A eco_a1_nt0 B eco_a1_array_a0_1}
patch_gate NOR2  eco_a1_b10                 {A eco_a1_nt1 B eco_a1_array_a0_0}
patch_gate OR2   eco_a1_p01                 {A eco_a1_w B eco_a1_b00}
patch_gate OR2   eco_a1_p10                 {A eco_a1_w B eco_a1_b01}
patch_gate OR2   eco_a1_p11                 {A eco_a1_w B eco_a1_b10}
patch_gate INV   eco_a1_nt2                 {A eco_a1_array_a0_2}
patch_gate AO22  eco_a1_q01                 {A1 eco_a1_w A2 eco_a1_array_a0_2 B1 eco_a1_b00 B2 eco_a1_nt2}
patch_gate AO22  eco_a1_q10                 {A1 eco_a1_w A2 eco_a1_array_a0_2 B1 eco_a1_b01 B2 eco_a1_nt2}
patch_gate AO22  eco_a1_q11                 {A1 eco_a1_w A2 eco_a1_array_a0_2 B1 eco_a1_b10 B2 eco_a1_nt2}
patch_gate AND2  eco_a1_t23                 {A eco_a1_array_a0_2 B eco_a1_array_a0_3}
patch_gate AND2  eco_a1_w23                 {A eco_a1_w B eco_a1_t23}
patch_gate NOR2  eco_a1_nt23                {A eco_a1_array_a0_2 B eco_a1_array_a0_3}
patch_gate AND2  eco_a1_r00b                {A eco_a1_b00 B eco_a1_nt23}
patch_gate AND2  eco_a1_r01b                {A eco_a1_b01 B eco_a1_nt23}
patch_gate AND2  eco_a1_r10b                {A eco_a1_b10 B eco_a1_nt23}
patch_gate OR2   eco_a1_r01                 {A eco_a1_w23 B eco_a1_r00b}
patch_gate OR2   eco_a1_r10                 {A eco_a1_w23 B eco_a1_r01b}
patch_gate OR2   eco_a1_r11                 {A eco_a1_w23 B eco_a1_r10b}
patch_gate AOI22 eco_a1_f2a_n               {A1 eco_a1_m01 A2 eco_a1_p01 B1 eco_a1_m10 B2 eco_a1_p10}
patch_gate NAND2 eco_a1_f2b_n               {A eco_a1_m11 B eco_a1_p11}
patch_gate NAND2 eco_a1_f2                  {A eco_a1_f2a_n B eco_a1_f2b_n}
patch_gate XOR2  {u_addr_gen/target_array\[2\]} {A eco_a1_array_a0_2 B eco_a1_f2}
patch_gate AOI22 eco_a1_f3a_n               {A1 eco_a1_m01 A2 eco_a1_q01 B1 eco_a1_m10 B2 eco_a1_q10}
patch_gate NAND2 eco_a1_f3b_n               {A eco_a1_m11 B eco_a1_q11}
patch_gate NAND2 eco_a1_f3                  {A eco_a1_f3a_n B eco_a1_f3b_n}
patch_gate XOR2  {u_addr_gen/target_array\[3\]} {A eco_a1_array_a0_3 B eco_a1_f3}
patch_gate AOI22 eco_a1_f4a_n               {A1 eco_a1_m01 A2 eco_a1_r01 B1 eco_a1_m10 B2 eco_a1_r10}
patch_gate NAND2 eco_a1_f4b_n               {A eco_a1_m11 B eco_a1_r11}
patch_gate NAND2 eco_a1_f4                  {A eco_a1_f4a_n B eco_a1_f4b_n}
patch_gate XOR2  {u_addr_gen/target_array\[4\]} {A eco_a1_array_a0_4 B eco_a1_f4}

# Repair may have put buffers on the parity nets, so a gate pin on a buffered copy counts as well.
proc with_copies {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}
set parity_n [with_copies [$block findNet u_addr_gen/u_resolver/_1078_]]
set parity [with_copies [$block findNet u_addr_gen/_1373_]]
foreach {bit parity_net keep} {
  0 parity_n eco_a1_keep_z  1 parity_n eco_a1_keep_z  2 parity_n eco_a1_keep_y  3 parity_n eco_a1_keep_y
  4 parity_n eco_a1_keep_x  5 parity   eco_a1_keep_xn
} {
  set offset [$block findNet "u_addr_gen/target_offset\\\[$bit\\\]"]
  set moved 0
  foreach iterm [$offset getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [lsearch -exact [set $parity_net] [$input getNet]] >= 0} {
        move_pin $input [patch_net $keep]
        incr moved
      }
    }
  }
  if {$moved != 1} {
    error "eco_a1: target_offset\[$bit\] has $moved gate pins on [[lindex [set $parity_net] 0] getName]"
  }
}

# SATURATION FLAG
# Status bit 3 is a spare SDFH next to the status register. It keeps its place in the scan chain. D sets it
# from the lane's overflow and holds it until a status read, except that the read in the cycle after an
# overflow keeps it, since the sequencer sampled the word before that overflow reached the flag. QN,
# inverted, drives the buffer of port seq_status[3], which leaves its tie cell.
set status_flop [[$block findInst {u_addr_gen/seq_status\[2\]$_SDFF_PN0_}] getBBox]
set flag [take_spare FLOP [$status_flop xMin] [$status_flop yMin]]
set sat_qn [[[$flag findITerm QN] getNet] getName]
dict set touched $sat_qn [$block findNet $sat_qn]
lappend spare_list [list $flag "$sat_qn = not seq_status\[3\] (D eco_a1_sat_d)"]
patch_gate AND2 eco_a1_sat_clear  {A u_addr_gen/net7953 B u_addr_gen/_0090_}
patch_gate NOR2 eco_a1_sat_hold   [list A $sat_qn B eco_a1_sat_clear]
patch_gate OR2  eco_a1_sat_set    {A lane_ovf B eco_a1_sat_hold}
patch_gate AND2 eco_a1_sat_d      {A walker_reset_n B eco_a1_sat_set}
move_pin [$flag findITerm D] [patch_net eco_a1_sat_d]
set port_buffer [lindex [[$block findNet seq_status\[3\]] getITerms] 0]
move_pin [[$port_buffer getInst] findITerm A] [patch_net eco_a1_sat_q]
patch_gate INV  eco_a1_sat_q      [list A $sat_qn]

foreach net [dict values $touched] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# SPARE LIST
set list_file [open $::env(SPARE_LIST) w]
puts $list_file "instance,cell,x_um,y_um,function"
foreach entry $spare_list {
  lassign $entry inst function
  lassign [$inst getLocation] x y
  puts $list_file [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $function]
}
close $list_file
puts "eco_a1: [llength $spare_list] spare cells used, [dict size $touched] nets touched"

# WIRES
# Every signal net loses its wires and is routed again on its guides, which the incremental global route has
# renewed for the touched nets. Routing only the touched nets, the router ripped up neighbours that kept their
# wires and then found no access point on their pins (DRT-1231): route 9's A1 stopped so once and, routed
# again from the first route's wires, plateaued at 349 violations. Base layers stay as they are.
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco_a1: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file [file rootname $::env(STAGE_OUT)]_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc [file rootname $::env(STAGE_OUT)]_drc.rpt -or_seed 42 -drc_report_iter_step 10 \
  -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
check_placement -verbose
write_db $::env(STAGE_OUT)
