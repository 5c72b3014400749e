#!/usr/bin/env bash
# Usage: run.sh [--flip]   (--flip corrupts one expected result per unit; the run must then fail)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_fp
flip=""
if [ "${1:-}" = "--flip" ]; then
  flip="--flip"
fi

mkdir -p "$build"

# RTL LINT
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module lbm_fma "$root/rtl/lbm_fma.sv"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module lbm_fadd "$root/rtl/lbm_fadd.sv"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module lbm_h2f "$root/rtl/lbm_h2f.sv"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module lbm_f2h "$root/rtl/lbm_f2h.sv"

# VECTORS
python3 "$root/model/lbm_fp.py"
python3 "$here/gen_vectors.py" --out "$build/vectors" --count 200000 --seed 1 $flip

# BUILD AND RUN
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_fp --Mdir "$build/obj" -o tb_fp \
  "$root/rtl/lbm_pkg.sv" "$root/rtl/lbm_fma.sv" "$root/rtl/lbm_fadd.sv" \
  "$root/rtl/lbm_h2f.sv" "$root/rtl/lbm_f2h.sv" "$here/tb_fp.sv" > "$build/build.log"

status=0
"$build/obj/tb_fp" +vectors="$build/vectors" | tee "$build/sim.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^FP UNITS PASS" "$build/sim.log"; then
  echo "run.sh: FAIL" >&2
  exit 1
fi
echo "run.sh: PASS"
