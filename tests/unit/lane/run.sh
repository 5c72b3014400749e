#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${LANE_BUILD:-$root/build/unit_lane}
mkdir -p "$build"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# SCHEDULE TABLE
python3 "$root/model/lbm_sched.py" --output "$build/lbm_lane_sched.sv" > "$build/sched.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  cmp -s "$build/lbm_lane_sched.sv" "$root/rtl/lbm_lane_sched.sv"
  status=$?
fi
record $status "rtl/lbm_lane_sched.sv matches model/lbm_sched.py and the latencies in lbm_pkg"
cat "$build/sched.log"

# VECTORS
vectors() {
  python3 "$here/lane_vectors.py" "$@"
}
vectors --groups 60 --omega 0x3FC00000 --seed 1 "$build/omega_1p5.txt"
record $? "vectors for omega 1.5"
vectors --groups 60 --omega 0x3F666666 --seed 2 "$build/omega_0p9.txt"
record $? "vectors for omega 0.9"
vectors --groups 12 --omega 0x3FC00000 --seed 3 --corrupt "$build/corrupt.txt"
record $? "vectors with one corrupted expected word"

# BUILD AND RUN
sources=(
  "$root/rtl/lbm_pkg.sv"
  "$root/rtl/lbm_lane_sched.sv"
  "$root/rtl/lbm_lane.sv"
  "$root/rtl/lbm_fma.sv"
  "$root/rtl/lbm_fadd.sv"
  "$root/rtl/lbm_h2f.sv"
  "$root/rtl/lbm_f2h.sv"
  "$root/rtl/lbm_clock_gate.sv"
  "$root/tests/cells/asap7_cells.v"
)

for units in 1 2; do
  if [ "$units" -eq 1 ]; then ii=80; else ii=60; fi
  bench="$build/obj$units/tb_lane"
  rm -f "$bench"
  verilator --cc --exe --build -j 4 -O2 --trace -Wno-fatal -Wno-LATCH \
    -GFMA_UNITS=$units --top-module lbm_lane -Mdir "$build/obj$units" \
    "${sources[@]}" "$here/tb_lane.cpp" -o tb_lane > "$build/build$units.log" 2>&1
  record $? "build FMA_UNITS=$units"
  if [ ! -x "$bench" ]; then
    tail -20 "$build/build$units.log"
    continue
  fi

  for vector in omega_1p5 omega_0p9; do
    "$bench" "$build/$vector.txt" nostall 1 $ii
    record $? "FMA_UNITS=$units $vector without stalls, II $ii"
    for seed in 11 12 13; do
      "$bench" "$build/$vector.txt" random $seed $ii
      record $? "FMA_UNITS=$units $vector with random stalls, seed $seed"
    done
  done

  # The bench must reject a wrong expected word.
  "$bench" "$build/corrupt.txt" random 5 $ii > "$build/corrupt$units.log"
  status=$?
  grep -m1 FAIL "$build/corrupt$units.log"
  [ $status -ne 0 ]
  record $? "FMA_UNITS=$units bench fails on the corrupted vector"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
