#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."

build=${UNIT_TOP_BUILD:-build/unit_top}
mkdir -p "$build"
failures=0
verilator_flags="--binary --timing -Wno-fatal -Wno-LATCH -Wno-WIDTH -j 4"
cells=tests/cells/asap7_cells.v
bench=tests/unit/top

# BUILD AND RUN
# run NAME TOP "SOURCES" [PLUSARGS...]: one Verilator build, then one run per plusargs entry.
run() {
  local name=$1 top=$2 sources=$3
  shift 3
  local log="$build/$name.log"
  if ! verilator $verilator_flags --Mdir "$build/$name" -o sim $sources --top-module "$top" > "$log.build" 2>&1; then
    echo "FAIL $name: build, see $log.build"
    failures=$((failures + 1))
    return
  fi
  local entries=("$@")
  [ ${#entries[@]} -eq 0 ] && entries=("")
  for entry in "${entries[@]}"; do
    if timeout 300 "$build/$name/sim" $entry > "$log" 2>&1 && grep -q "^PASS" "$log" && ! grep -q "FAIL" "$log"; then
      echo "PASS $name $entry"
    else
      echo "FAIL $name $entry, see $log"
      grep -m 5 "FAIL" "$log"
      failures=$((failures + 1))
    fi
  done
}

# UNIT BENCHES
run async_fifo async_fifo_tb "rtl/lbm_clock_gate.sv rtl/lbm_sync2.sv $cells rtl/lbm_async_fifo.sv $bench/async_fifo_tb.sv" \
  "+write_period=1000 +read_period=800" "+write_period=700 +read_period=1300" "+write_period=1290 +read_period=710" \
  "+verilator+seed+7"
run async_fifo3 async_fifo_tb "-GDEPTH=3 rtl/lbm_clock_gate.sv rtl/lbm_sync2.sv $cells rtl/lbm_async_fifo.sv $bench/async_fifo_tb.sv" \
  "+write_period=1000 +read_period=800" "+write_period=1290 +read_period=710"

switch_rtl="rtl/lbm_pkg.sv rtl/lbm_clock_gate.sv $cells rtl/lbm_switch_stop.sv rtl/lbm_switch.sv"
run switch switch_tb "$switch_rtl $bench/switch_tb.sv" "" "+verilator+seed+11"
run switch_share2 switch_tb "-GLINK_SHARE=2 $switch_rtl $bench/switch_tb.sv" "" "+verilator+seed+11"

link_rtl="rtl/lbm_pkg.sv rtl/lbm_clock_gate.sv $cells rtl/lbm_link.sv $bench/link_side.sv $bench/link_tb.sv"
run link link_tb "$link_rtl"
run link_share2 link_tb "-GLINK_SHARE=2 $link_rtl"

run noc_bridge noc_bridge_tb "rtl/lbm_pkg.sv rtl/lbm_clock_gate.sv rtl/lbm_sync2.sv rtl/lbm_reset_sync.sv $cells rtl/lbm_async_fifo.sv \
  rtl/lbm_noc_bridge.sv $bench/noc_host.sv $bench/noc_bridge_tb.sv" \
  "" "+core_period=1000 +noc_period=600" "+core_period=700 +noc_period=1300" "+core_period=1000 +noc_period=810"

# TILE SMOKE TEST
# The whole RTL with the SRAM model. Icarus runs the tile at about 40 cycles a second even before the
# lanes start, so the smoke test's three steps would take hours there. Four-state values are checked by
# the shorter four-state bench instead.
# The design file gives the RTL in compilation order.
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/lbm_tile.json'))['files']))")
tile_sources="$rtl_files tb/models/fakeram_256x64.v $cells $bench/noc_host.sv $bench/tile_smoke_tb.sv"
run tile_smoke tile_smoke_tb "$tile_sources"
if FOURSTATE_BUILD="$build/fourstate" tests/fourstate/run.sh > "$build/fourstate.log" 2>&1; then
  echo "PASS tile four-state (Icarus)"
else
  echo "FAIL tile four-state (Icarus), see $build/fourstate.log"
  grep -m 5 "^FAIL" "$build/fourstate.log"
  failures=$((failures + 1))
fi

# DELIBERATE FAILURES
# reject NAME FILE EDIT TOP SOURCES: the bench TOP must fail on rtl/FILE changed by the sed expression EDIT.
# SOURCES names the changed copy BROKEN.
reject() {
  local name=$1 file=$2 edit=$3 top=$4 sources=$5
  mkdir -p "$build/$name"
  sed "$edit" "rtl/$file" > "$build/$name/$file"
  if cmp -s "rtl/$file" "$build/$name/$file"; then
    echo "FAIL deliberate failure $name: the fault was not inserted"
    failures=$((failures + 1))
    return
  fi
  local before=$failures
  run "$name" "$top" "${sources//BROKEN/$build/$name/$file}" > "$build/$name.summary"
  if [ $failures -gt $before ]; then
    failures=$before
    echo "PASS deliberate failure $name: the $top bench rejects the broken $file"
    grep -m 2 "FAIL" "$build/$name.log"
  else
    echo "FAIL deliberate failure $name: the $top bench accepted the broken $file"
    failures=$((failures + 1))
  fi
}

# Port credit counters that start one too high, a stop that sends to a link without a share, and a link
# whose tx_valid outlives tx_up by a cycle when its reset falls.
broken_switch="rtl/lbm_pkg.sv rtl/lbm_clock_gate.sv $cells BROKEN rtl/lbm_switch.sv $bench/switch_tb.sv"
reject switch_broken lbm_switch_stop.sv \
  "s/count <= 2'(receiver_depth(slot_port(o)));/count <= 2'(receiver_depth(slot_port(o)) + 1);/" switch_tb "$broken_switch"
reject switch_no_share lbm_switch_stop.sv "s/assign share\[k\]\[v\] = count != '0;/assign share[k][v] = 1'b1;/" \
  switch_tb "$broken_switch"
reject link_late_valid lbm_link.sv "s/assign tx_valid = tx_valid_held \&\& rst_n;/assign tx_valid = tx_valid_held;/" \
  link_tb "rtl/lbm_pkg.sv rtl/lbm_clock_gate.sv $cells BROKEN $bench/link_side.sv $bench/link_tb.sv"

echo "failures: $failures"
[ $failures -eq 0 ]
