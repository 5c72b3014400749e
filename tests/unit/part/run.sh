#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_part}
mkdir -p "$build"
cd "$root"

sources=(
  rtl/lbm_pkg.sv
  rtl/lbm_clock_gate.sv
  rtl/lbm_sram.sv
  rtl/lbm_part_decode.sv
  rtl/lbm_part_arb.sv
  rtl/lbm_part_port.sv
  rtl/lbm_merge_buf.sv
  rtl/lbm_part.sv
)
for pattern in 'rtl/lbm_addr_gen*.sv' 'rtl/lbm_resolver*.sv' 'rtl/lbm_lane*.sv' rtl/lbm_fma.sv rtl/lbm_fadd.sv \
               rtl/lbm_h2f.sv rtl/lbm_f2h.sv; do
  found=$(compgen -G "$pattern" || true)
  if [ -z "$found" ]; then
    echo "FAIL: $pattern is missing"
    exit 1
  fi
  sources+=($found)
done
sources+=(tb/models/fakeram_256x64.v tests/cells/asap7_cells.v tests/unit/part/tb_part.sv)

# Packages compile first.
packages=()
modules=()
for file in "${sources[@]}"; do
  if grep -q '^package ' "$file"; then
    packages+=("$file")
  else
    modules+=("$file")
  fi
done
sources=("${packages[@]}" "${modules[@]}")

verilator --binary --timing -j 4 -Wno-fatal -Wno-LATCH -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  --top-module tb_part -Mdir "$build/obj" -o tb_part "${sources[@]}" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/tb_part" ] || grep -q '%Error' "$build/build.log"; then
  grep '%Error' "$build/build.log" | head -20
  echo "FAIL: build"
  exit 1
fi

status=0

# The bench plays the sequencer, the switch and the z neighbours of an open-faced column, so its case must
# have every face open and no periodic wrap (PART_CASE names another one).
case_dir=${PART_CASE:-tests/cases/z_latency}
if ! grep -qx "face 0x0" "$case_dir/case.txt" || grep -qx "periodic 1" "$case_dir/case.txt"; then
  echo "FAIL: $case_dir is not a case with open faces"
  exit 1
fi

timeout 300 "$build/obj/tb_part" +step +odd +case="$case_dir" > "$build/pass.log" 2>&1
grep -v '^-' "$build/pass.log"
if [ "$(grep -v '^-' "$build/pass.log" | tail -1)" != "BENCH PASS" ]; then
  echo "FAIL: partition bench"
  status=1
fi

timeout 300 "$build/obj/tb_part" +corrupt=777 +case="$case_dir" > "$build/corrupt.log" 2>&1
if grep -q '^BENCH FAIL' "$build/corrupt.log" && grep -q '^ERROR' "$build/corrupt.log"; then
  echo "deliberate failure detected: $(grep -m1 '^ERROR' "$build/corrupt.log")"
else
  echo "FAIL: a wrong expected word went unnoticed"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS"
fi
exit $status
