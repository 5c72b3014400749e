# CLOCK OF A FLOP
# Follows the clock net back through buffers, inverters and clock gates to the port that drives it. With
# through_gates at 0 a clock gate ends the search, so that only an ungated leaf has a port.
proc clock_root {iterm {through_gates 1}} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $through_gates} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# CHAINS
# Flops of one clock are ordered in a serpentine over 5 um bands of the layout and cut into equal chains.
# Chain k runs from scan_in[k] to scan_out[k]. A synchronizer's first stage (its meta register) never ends
# a chain, because the chain's output would then be timed from a flop that may be metastable.
proc stitch_chains {chains} {
  set block [ord::get_db_block]
  set band [expr {5.0 * [$block getDbUnitsPerMicron]}]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend by_clock $clock [list $row $key $inst]
  }

  set chain_clocks {}
  foreach {chain clock} $chains {
    dict lappend chain_clocks $clock $chain
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chain_clocks $clock]} {
      error "scan: flops on $clock but no chain for that clock"
    }
  }

  dict for {clock chain_list} $chain_clocks {
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_clock $clock]]]
    set total [llength $flops]
    set per_chain [expr {($total + [llength $chain_list] - 1) / [llength $chain_list]}]
    set first 0
    foreach chain $chain_list {
      set members [lrange $flops $first [expr {$first + $per_chain - 1}]]
      incr first $per_chain
      if {[string match *meta* [[lindex $members end 2] getName]]} {
        for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
          if {![string match *meta* [[lindex $members $index 2] getName]]} break
        }
        if {$index < 0} {
          error "scan: chain $chain holds only synchronizer first stages"
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
      }

      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach entry $members {
        set si [[lindex $entry 2] findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[[lindex $entry 2] findITerm QN] getNet]
      }

      # The RTL ties scan_out low; the tie cell goes once nothing else uses its net.
      set out_term [$block findBTerm "scan_out\[$chain\]"]
      set old_net [$out_term getNet]
      $out_term disconnect
      $out_term connect $previous
      if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads [lmap iterm [$old_net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set iterm
        }]
        if {[llength $loads] == 0} {
          foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old_net
        }
      }
      puts "scan: chain $chain on $clock has [llength $members] flops"
    }
  }
}
