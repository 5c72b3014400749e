#!/bin/bash
set -u
REPO=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$REPO/build/unit_walker}
BENCH=$REPO/tests/unit/walker
mkdir -p "$BUILD"
cd "$BUILD" || exit 1

verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY \
  --top-module tb_walker -Mdir obj \
  "$REPO/rtl/lbm_pkg.sv" "$REPO/rtl/lbm_resolver.sv" "$REPO/rtl/lbm_addr_gen.sv" "$BENCH/tb_walker.sv" \
  > build.log 2>&1 || { echo "FAIL: Verilator build, see $BUILD/build.log"; exit 1; }

failures=0
runs=0

# run NAME "BENCH PLUSARGS" REFERENCE ARGUMENTS...
run() {
  local name=$1 plusargs=$2
  shift 2
  runs=$((runs + 1))
  rm -rf "$name"
  if ! python3 "$BENCH/walker_ref.py" "$@" --out "$name" > "$name.ref.log" 2>&1; then
    echo "FAIL $name: reference, see $BUILD/$name.ref.log"
    failures=$((failures + 1))
    return
  fi
  # shellcheck disable=SC2046
  if ! timeout 600 ./obj/Vtb_walker +dir="$name" $(cat "$name/bench.args") $plusargs > "$name.sim.log" 2>&1; then
    grep "ERROR\|FAIL" "$name.sim.log" | head -5
    echo "FAIL $name: simulation, see $BUILD/$name.sim.log"
    failures=$((failures + 1))
    return
  fi
  grep "^STEP" "$name.sim.log"
  python3 "$BENCH/check.py" "$name" || failures=$((failures + 1))
}

CASES=$REPO/tests/cases

# random 3x3 blocks, both parities, edge partitions, link and open faces
run even_p3_open   "+seed=11"                       --seed 1 --part 3 --parity 0 --face 0x0
run odd_p3_open    "+seed=12"                       --seed 2 --part 3 --parity 1 --face 0x0
run odd_p0_link    "+seed=13"                       --seed 3 --part 0 --parity 1 --face 0xf
run even_p7_link   "+seed=14"                       --seed 4 --part 7 --parity 0 --face 0xf
run odd_p5_ne      "+seed=15"                       --seed 5 --part 5 --parity 1 --face 0x5
run even_p6_sw     "+seed=16 +out_registered=1"     --seed 9 --part 6 --parity 0 --face 0xa
run odd_p4_ii60    "+seed=17 +interval=60 +latency=300 +out_registered=1" --seed 6 --part 4 --parity 1 --face 0xf
run even_p1_ii60   "+seed=18 +interval=60 +latency=300" --seed 7 --part 1 --parity 0 --face 0xf
run odd_p2_err     "+seed=19"                       --seed 8 --part 2 --parity 1 --face 0xf --err-north

# images of the model's cases
for entry in "walls 4 1" "walls 0 0" "links 0 1" "links 3 0" "closed_box 7 0" "closed_box 7 1" \
             "open_boundary 7 1" "saturation 2 0"; do
  set -- $entry
  if [ ! -f "$CASES/$1/c_init.hex" ]; then
    echo "FAIL case_$1: $CASES/$1/c_init.hex missing"
    failures=$((failures + 1))
    continue
  fi
  run "case_$1_p$2_$3" "+seed=2$2$3" --case "$CASES/$1" --part "$2" --parity "$3"
done

# the checker must reject a run whose expectation differs in one lane write
runs=$((runs + 1))
if [ -f odd_p3_open/exp_writes.txt ]; then
  cp odd_p3_open/exp_writes.txt odd_p3_open/exp_writes.good
  sed -i '100s/ [0-9a-f]\{4\}$/ 0bad/' odd_p3_open/exp_writes.txt
  if python3 "$BENCH/check.py" odd_p3_open > checker_selftest.log 2>&1; then
    echo "FAIL checker accepted a corrupted expectation"
    failures=$((failures + 1))
  else
    echo "PASS checker rejects a corrupted expectation: $(grep -m1 MISMATCH checker_selftest.log)"
  fi
  mv odd_p3_open/exp_writes.good odd_p3_open/exp_writes.txt
else
  echo "FAIL checker self-test: odd_p3_open missing"
  failures=$((failures + 1))
fi

echo "walker bench: $((runs - failures)) of $runs runs passed"
[ "$failures" -eq 0 ]
