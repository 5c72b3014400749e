#!/bin/bash
# Usage: run.sh [--fault cut|enable] NETLIST [BLOCK_NETLIST...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
build=${SCAN_BUILD:-$root/build/scan}
threads=${SCAN_THREADS:-4}
seconds=${SCAN_TIMEOUT:-1800}

fault=""
if [ "${1:-}" = "--fault" ]; then
  fault=$2
  shift 2
fi
if [ $# -lt 1 ]; then
  echo "FAIL scan: no netlist given"
  exit 1
fi
netlists=()
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL scan: netlist $netlist missing or empty"
    exit 1
  fi
  netlists+=("$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")")
done
for tool in yosys verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL scan: $tool not found"
    exit 1
  fi
done
mkdir -p "$build"

# CELL MODELS
# Functional models of every threshold voltage flavor come from the platform's Liberty. Liberty leaves the
# integrated clock gates out, so their models are written here, and cells without pins (taps, fillers) get
# empty modules.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=${PLATFORM_DIR:-$flow_home/platforms/asap7}/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2> /dev/null | head -1)
    if [ -z "$lib" ]; then
      echo "FAIL scan: no $group $vt Liberty in $lib_dir"
      exit 1
    fi
    libs+=("$lib")
  done
done
models=$build/cells.v
read_libs=""
for lib in "${libs[@]}"; do
  read_libs="$read_libs read_liberty -ignore_miss_func $lib;"
done
if ! yosys -q -p "$read_libs write_verilog -noattr $models" > "$build/models.log" 2>&1; then
  echo "FAIL scan: cell models, see $build/models.log"
  exit 1
fi

gates=$build/gates.v
: > "$gates"
for netlist in "${netlists[@]}"; do
  grep -ohE '^ *ICGx[0-9a-z]+_ASAP7_75t_[A-Z]+ ' "$netlist"
done | sort -u | while read -r cell; do
  cat >> "$gates" <<EOF
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done
for netlist in "${netlists[@]}"; do
  grep -ohE '^ *[A-Za-z0-9_]+ +[^ ]+ +\( *\);' "$netlist" | awk '{print $1}'
done | sort -u | while read -r cell; do
  if ! grep -q "^module $cell\b" "$models"; then
    echo "module $cell; endmodule" >> "$gates"
  fi
done

# FAULTY COPY
# With --fault, the run passes only if the check fails on the copy.
if [ -n "$fault" ]; then
  level=$build/fault_$(basename "${netlists[0]}")
  if ! python3 "$here/scan_chains.py" --models "$models" --fault "$fault" --fault-output "$level" \
      "${netlists[0]}"; then
    echo "FAIL scan: the fault was not inserted"
    exit 1
  fi
  netlists[0]=$level
fi

# CHAINS AND TESTBENCH
python3 "$here/scan_chains.py" --models "$models" "$gates" "$root/tb/models/fakeram_256x64.v" \
  --testbench "$build/scan_tb.sv" "${netlists[@]}" > "$build/chains.log" 2>&1
trace=$?
cat "$build/chains.log"
checked=0
if [ $trace -eq 2 ]; then
  checked=1
fi

# BUILD AND RUN
# A hardened block is verilated once as a hierarchical block, whatever its number of instances. Verilating
# the tile flat with its eight partitions had not finished after 17 minutes.
config=$build/blocks.vlt
echo '`verilator_config' > "$config"
hierarchical=""
for netlist in "${netlists[@]:1}"; do
  for module in $(grep -oE '^module +[A-Za-z0-9_]+' "$netlist" | awk '{print $2}'); do
    echo "hier_block -module \"$module\"" >> "$config"
    hierarchical=--hierarchical
  done
done
status=1
if [ $trace -eq 0 ]; then
  rm -rf "$build/obj"
  if ! timeout "$seconds" verilator --binary --timing $hierarchical -O1 -j $threads --top-module scan_tb -Wno-fatal -Wno-lint \
      -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --Mdir "$build/obj" -o scan_sim "$config" "$build/scan_tb.sv" "$models" "$gates" \
      "$root/tb/models/fakeram_256x64.v" "${netlists[@]}" > "$build/build.log" 2>&1; then
    echo "FAIL scan: build, see $build/build.log"
  elif ! timeout "$seconds" "$build/obj/scan_sim" > "$build/sim.log" 2>&1; then
    echo "FAIL scan: simulation stopped or timed out, see $build/sim.log"
    tail -5 "$build/sim.log"
  else
    grep -v "^- " "$build/sim.log"
    checked=1
    if grep -q "^PASS scan shift" "$build/sim.log" && ! grep -q "FAIL" "$build/sim.log"; then
      status=0
    fi
  fi
fi

# A faulty netlist must fail the chain trace or the simulation, not the build.
if [ -n "$fault" ]; then
  if [ $status -ne 0 ] && [ $checked -ne 0 ]; then
    echo "PASS scan: the check fails on the netlist with the broken scan flop"
    exit 0
  fi
  echo "FAIL scan: the check passed or did not run on a netlist with a broken scan flop"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "PASS scan"
else
  echo "FAIL scan"
fi
exit $status
