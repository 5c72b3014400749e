# NOC PIN NETS
# At the tile the NoC pins' nets rise on M7 from the south edge to the bridge over the partitions, where
# the top has no rows. A buffer on such a net would be legalized into the spine's foot, the rows nearest
# the pin, and take the net there, so these nets stay unbuffered. repair_timing stops with ODB-0372 when
# a pin swap or a clone touches a dont_touch net, so it runs with the nets released, and any buffer that
# it puts on them is taken off again. A level without NoC pins repairs as usual.
proc noc_pin_nets {} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match noc_* [$term getName]] && [$term getNet] ne "NULL"} {
      lappend names [[$term getNet] getName]
    }
  }
  return $names
}

proc keep_noc_nets {} {
  set names [noc_pin_nets]
  if {[llength $names]} {
    set_dont_touch [get_nets $names]
  }
}

proc release_noc_nets {} {
  set names [noc_pin_nets]
  if {[llength $names]} {
    unset_dont_touch [get_nets $names]
  }
}

proc repair_timing_beside_noc_nets {args} {
  release_noc_nets
  repair_timing {*}$args
  set buffers {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match noc_* [$term getName]]} continue
    foreach iterm [[$term getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match u_noc_bridge/* [$inst getName]]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers [get_cells $buffers]
  }
  if {[llength [noc_pin_nets]]} {
    puts "repair: [llength $buffers] buffers taken off the NoC pins' nets"
  }
  keep_noc_nets
}

# The unbuffered output wires load their drivers beyond a x1 flop's capacitance limit (56.4 fF against
# 46.1 fF on placement K3), so each driver takes the next size up.
proc size_noc_drivers {} {
  set sizes {SDFHx1 SDFHx2 INVx1 INVx3 INVx2 INVx3 BUFx2 BUFx4f}
  set count 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match noc_* [$term getName]] || [$term getIoType] ne "OUTPUT"} continue
    foreach iterm [[$term getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      foreach {from to} $sizes {
        if {[string match ${from}_* $name]} {
          set master [[ord::get_db] findMaster [string map [list $from $to] $name]]
          if {$master eq "NULL"} {
            error "no larger master for [$inst getName] ($name)"
          }
          $inst swapMaster $master
          incr count
        }
      }
    }
  }
  puts "repair: $count drivers of the NoC output pins sized up"
}
