#!/usr/bin/env bash
# Unit testbench runner
# Usage: tests/unit/run.sh [unit ...] (every bench in tests/unit/ when none is given)

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the installed PDK}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=${JOBS:-2}

# Collect the units
if [ $# -gt 0 ]; then
  units=("$@")
else
  units=()
  for bench in tests/unit/*_tb.sv; do
    name=$(basename "$bench" _tb.sv)
    units+=("$name")
  done
fi

# Package first, then the rest of the RTL
rtl=(rtl/nprach_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/nprach_pkg.sv ] || rtl+=("$file")
done

# Kit models: the UDP file must precede the cells that use it
models=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

passed=0
failed=0
for unit in "${units[@]}"; do
  bench=tests/unit/${unit}_tb.sv
  folder=build/unit/$unit
  mkdir -p "$folder"
  echo "== $unit: building"

  if [ ! -f "$bench" ]; then
    echo "== $unit: FAIL, $bench not found"
    failed=$((failed + 1))
    continue
  fi

  # Build
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTITOP \
      -DFUNCTIONAL --assert --top-module "${unit}_tb" \
      --Mdir "$folder/obj" -o "${unit}_tb" \
      "${rtl[@]}" "${models[@]}" "$bench" >"$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "== $unit: FAIL, build error, see $folder/build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run
  echo "== $unit: running"
  "$folder/obj/${unit}_tb" 2>&1 | tee "$folder/run.log"
  status=${PIPESTATUS[0]}
  last=$(grep -v '^- ' "$folder/run.log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$folder/run.log"; then
    echo "== $unit: PASS"
    passed=$((passed + 1))
  else
    echo "== $unit: FAIL, see $folder/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
