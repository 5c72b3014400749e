#!/bin/bash
# Usage: normal_registers.sh NETLIST
# The A1 free-slip change is a metal patch on the resolver's registered wall normal and free-slip
# qualification, so the A0 netlist must keep those registers, four lanes each.
set -u
netlist=${1:-}
if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  echo "FAIL normal registers: netlist '$netlist' missing or empty"
  exit 1
fi

status=0
for register in slip_qual slip_axis_low slip_axis_high; do
  count=$(grep -cE "[ ./\\]${register}\[[0-3]\]\\\$_DFF" "$netlist")
  if [ "$count" -ne 4 ]; then
    echo "FAIL normal registers: $register has $count of 4 lane flops in $netlist"
    status=1
  else
    echo "$register: 4 lane flops"
  fi
done
if [ $status -eq 0 ]; then
  echo "PASS normal registers"
fi
exit $status
