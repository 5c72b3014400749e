#!/usr/bin/env bash
# Builds the tile testbench with Verilator and runs its tests from the project root.
# Usage: tests/bench/run.sh [test ...]   (BENCH_DUT=standin builds against build/bench/standin/lbm_tile.sv,
# BENCH_OUT sets the build folder, BENCH_JOBS the compile jobs, BENCH_RTL a folder that replaces rtl/, and
# BENCH_FMA_UNITS the multiply-add units of every lane; step_rate_N runs the workload with each step held to
# 80 cycles a cell, from random start N)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

dut=${BENCH_DUT:-rtl}
out=${BENCH_OUT:-build/bench/$dut}
mkdir -p "$out"

# The port probe reaches into the partitions, which the sign-off bench may not do, so only this script adds it.
bench=(tb/lbm_tb_pkg.sv tb/lbm_tb_noc.sv tb/lbm_tb_link.sv tb/lbm_tb_peers.sv tb/lbm_tile_tb.sv tb/lbm_tb_probe.sv)
if [ "$dut" = standin ]; then
  design=(build/bench/standin/lbm_tile.sv)
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/lbm_tile.json"))["files"]))')
  rtl_dir=${BENCH_RTL:-rtl}

  # Verilator sets parameters of the top only, so the unit count goes into a copy of lbm_part's default.
  part=$rtl_dir/lbm_part.sv
  if [ -n "${BENCH_FMA_UNITS:-}" ]; then
    part=$out/lbm_part.sv
    sed "s/parameter int FMA_UNITS = [0-9]*/parameter int FMA_UNITS = $BENCH_FMA_UNITS/" \
      "$rtl_dir/lbm_part.sv" > "$part"
    grep -q "parameter int FMA_UNITS = $BENCH_FMA_UNITS\$" "$part" || {
      echo "FMA_UNITS not found in lbm_part.sv"
      exit 1
    }
  fi

  design=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/lbm_part.sv ]; then
      design+=("$part")
    else
      design+=("$rtl_dir/${file#rtl/}")
    fi
  done
  design+=(tb/models/fakeram_256x64.v tests/cells/asap7_cells.v)
fi

# Build options follow the sign-off harness: registers start at zero, X values are replaced per variable.
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module lbm_tile_tb --Mdir "$out/obj" -o lbm_tile_tb -I"$root" \
  "${bench[0]}" "${design[@]}" "${bench[@]:1}" > "$out/build.log" 2>&1 || {
  grep -m 20 '%Error' "$out/build.log"
  echo "build failed"
  exit 1
}
make -s -C "$out/obj" -f Vlbm_tile_tb.mk -j "${BENCH_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  echo "compile failed"
  exit 1
}

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload closed_box walls links link_reset noc_core_reset noc_noc_reset reset_both noc_regs open_boundary
         link_load traffic_reset z_latency step_rate_1 step_rate_2 step_rate_3)
fi

status=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  log=$out/$test.log
  # step_rate_N is the workload with every step held to 80 cycles a cell, from random start N.
  args=("+test=$test")
  case "$test" in
    step_rate_*) args=(+test=workload +step_limit "+verilator+seed+${test#step_rate_}") ;;
  esac
  if timeout 240 "$out/obj/lbm_tile_tb" "${args[@]}" +period_ns=1 > "$log" 2>&1; then
    :
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1 || true)
  cpu=$(grep -o 'cpu [0-9.]* s' "$log" | head -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    printf '%-16s PASS %6.1f s wall (%s)\n' "$test" "$seconds" "$cpu"
  else
    printf '%-16s FAIL %6.1f s wall   %s\n' "$test" "$seconds" "$(grep -m1 -e 'BENCH ERROR' -e '%Error' "$log" || echo "$last")"
    status=1
  fi
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
