if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(ODB)
}

# COUNT
# Every standard cell counts except taps, endcaps and fillers, which have no threshold voltage of their own.
set block [ord::get_db_block]
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  error "no standard cells in [$block getName]"
}
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt %d of %d cells (%.1f%%)" $slvt $total $share]

# LIMIT
# The chip's leakage budget allows at most 35% SLVT cells at each level.
if {$share > 35.0} {
  error [format "SLVT share %.1f%% is over 35%%" $share]
}
