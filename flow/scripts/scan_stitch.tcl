# CHAINS
# Called from the placement stage. Flops of one clock are ordered in a serpentine over 5 um rows of the
# layout and cut into equal chains; chain k runs from scan_in[k] to scan_out[k].
proc stitch_chains {block chain_count} {
  set bin [expr {5.0 * [$block getDbUnitsPerMicron]}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / $bin)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set total [llength $flops]
  set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $members {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        odb::dbInst_destroy $tie
      }
      if {[llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    puts "scan: chain $chain has [llength $members] flops"
  }
}
