# TRIAL GLOBAL ROUTE
# The placed top is routed globally as the routing stage will route it, without repair and with its
# overflow left in, so that the overflow can be read by region. Detailed routing starts only when this
# ends without overflow.
source $::env(FLOW_SCRIPTS)/global_route.tcl
source $::env(FLOW_SCRIPTS)/tile_regions.tcl
set dbu [$block getDbUnitsPerMicron]
set cross [cross_regions]

# OVERFLOW BY REGION
# Each entry of the global router's congestion report is one gcell with its overflow. Entries count by the
# region of the cross that holds the gcell's centre; the rest lie over the partitions. The router lists at
# most 20,000 gcells, so with more the table is a sample and the router's total line gives the whole.
set totals [dict create]
set entries 0
set overflow 0
set report_file $::env(BUILD_DIR)/6_1_congestion.rpt
if {![file exists $report_file]} {
  puts "no congestion report: the router found no congested gcell"
  set report [open /dev/null]
} else {
  set report [open $report_file]
}
while {[gets $report line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> value]} {
    set pending $value
    continue
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    if {![info exists pending]} {
      error "bbox without an overflow figure: $line"
    }
    set name [region_of $cross [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]]
    dict incr totals $name $pending
    incr overflow $pending
    incr entries
    unset pending
  }
}
close $report
foreach name [concat [dict keys $cross] over_partitions] {
  set value [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0}]
  puts [format "overflow %-15s %7d" $name $value]
}
puts "overflow reported $overflow in $entries gcells"

if {$overflow > 0} {
  puts "FAIL trial global route: overflow $overflow"
  exit 1
}
puts "PASS trial global route: no overflow"
