#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=${FOURSTATE_BUILD:-build/fourstate}
seconds=${FOURSTATE_TIMEOUT:-600}
mkdir -p "$build"
for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL fourstate: $tool not found"
    exit 1
  fi
done

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/lbm_tile.json'))['files']))")
if [ -z "$rtl_files" ]; then
  echo "FAIL fourstate: no RTL files in designs/lbm_tile.json"
  exit 1
fi

# run NAME RTL_DIR: builds and runs the bench on the RTL in RTL_DIR, returns 0 on PASS.
# Icarus reports constant selects in always_comb as unsupported sensitivity, which is harmless here, so
# those lines stay in the build log only.
run() {
  local name=$1 rtl_dir=$2
  local sources
  sources=$(echo "$rtl_files" | sed "s|rtl/|$rtl_dir/|g")
  if ! iverilog -g2012 -o "$build/$name.vvp" $sources tb/models/fakeram_256x64.v tests/cells/asap7_cells.v \
      tests/fourstate/fourstate_tb.sv > "$build/$name.build" 2>&1; then
    grep -v "sorry: constant selects" "$build/$name.build" | head -10
    echo "FAIL fourstate $name: build, see $build/$name.build"
    return 2
  fi
  if ! timeout "$seconds" vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1; then
    echo "FAIL fourstate $name: simulation stopped or timed out, see $build/$name.log"
    return 2
  fi
  if grep -q "^PASS fourstate" "$build/$name.log" && ! grep -q "FAIL" "$build/$name.log"; then
    return 0
  fi
  return 1
}

# TILE
failures=0
run tile rtl
status=$?
grep -E "^(FAIL|PASS|samples|[A-Z_]+( [0-9])? =)" "$build/tile.log"
if [ $status -ne 0 ]; then
  echo "FAIL fourstate: see $build/tile.log"
  failures=$((failures + 1))
fi

# DELIBERATE FAILURE
# Without its reset, a link's count of credits due stays unknown once the peer is up, and so does its
# credit output.
rm -rf "$build/broken"
mkdir -p "$build/broken"
cp rtl/*.sv "$build/broken/"
sed -i -E "/credit_due\[v\] <= [0-9]+'d0;/d" "$build/broken/lbm_link.sv"
if cmp -s rtl/lbm_link.sv "$build/broken/lbm_link.sv"; then
  echo "FAIL deliberate failure: the fault was not inserted"
  failures=$((failures + 1))
else
  run broken "$build/broken"
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL link_n_rx_credit unknown" "$build/broken.log"; then
    echo "PASS deliberate failure: the bench rejects a link without the reset of its credit count"
    grep -m 2 "^FAIL" "$build/broken.log" | sed "s/^/  bench: /"
  else
    echo "FAIL deliberate failure: the bench accepted or did not run the broken link, see $build/broken.log"
    failures=$((failures + 1))
  fi
fi

if [ $failures -eq 0 ]; then
  echo "PASS fourstate"
else
  echo "FAIL fourstate"
fi
[ $failures -eq 0 ]
