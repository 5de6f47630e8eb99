#!/usr/bin/env bash
# Final revision case matrix at the ports
# Usage: tests/matrix/run.sh [--cases FOLDER] [case ...]
# Without case names, the 21 matrix folders and final_full_scale run, each with the correction
# enabled, disabled and at OFFSET_LIMIT 0. Run make final-rtl first. MATRIX_DIR (build/matrix by
# default) receives the build and the logs.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the installed PDK}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
source_root=build/nprach_final/src
folder=${MATRIX_DIR:-build/matrix}
jobs=4
run_limit=600
start=$SECONDS

verdict() {
  echo "matrix: $1 ($((SECONDS - start)) s)"
  [ "$2" -eq 0 ] && exit 0
  exit 1
}

# Options and case list
cases_root=tests/cases
if [ "${1:-}" = "--cases" ]; then
  cases_root=${2:?--cases needs a folder}
  shift 2
fi
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  for repetitions in 1 2 4; do
    for occasion in 0 1 2 3 4 5 6; do
      names+=("final_matrix_r${repetitions}_$occasion")
    done
  done
  names+=(final_full_scale)
fi
variants=(enabled disabled limit0)

# Tools and the patched copy
for tool in verilator make python3 timeout prlimit flock; do
  if ! command -v "$tool" >/dev/null; then
    verdict "FAIL, $tool not found" 1
  fi
done
if [ ! -f "$source_root/.patched" ]; then
  verdict "FAIL, no patched copy in $source_root, run make final-rtl first" 1
fi

# RTL and bench in the order of the design file
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('designs/nprach_final.json'))['files']))")
bench=$source_root/tb/nprach_tb.sv
models=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
for file in "${models[@]}" "${rtl[@]}" "$bench"; do
  if [ ! -f "$file" ]; then
    verdict "FAIL, $file not found" 1
  fi
done

# Check every case file before the build
missing=0
for name in "${names[@]}"; do
  for file in case.txt config.hex samples.hex expected.hex expected_disabled.hex expected_limit0.hex; do
    if [ ! -f "$cases_root/$name/$file" ]; then
      echo "matrix: FAIL $cases_root/$name/$file not found"
      missing=$((missing + 1))
    fi
  done
done
if [ "$missing" -gt 0 ]; then
  verdict "FAIL, case files missing: $missing" 1
fi

# Build once, as the sign-off bench is built
case "$folder" in
  build/?*) ;;
  *) verdict "FAIL, $folder is not a folder under build/" 1 ;;
esac
rm -rf "$folder"
mkdir -p "$folder/logs"
echo "matrix: building the testbench in $folder/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$folder/obj" --cc --main --exe --prefix Vbench --top-module nprach_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -I"$source_root/tb" -I"$source_root/rtl" \
    "${models[@]}" "${rtl[@]}" "$bench" >"$folder/build.log" 2>&1 \
  || ! make -s -C "$folder/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >>"$folder/build.log" 2>&1; then
  grep -m 5 -e '%Error' -e 'error:' "$folder/build.log"
  verdict "FAIL, build error, see $folder/build.log" 1
fi
echo "matrix: built in $((SECONDS - start)) s"

# One run: bench log and a one-line result in the run's .result file
run_one() {
  local name=$1 variant=$2 expected=$3
  local log=$folder/logs/$name.$variant.log
  local words status matched begin
  begin=$SECONDS
  words=$(awk 'toupper($1) == "FFFFFFFF" {exit} NF {count++} END {print count + 0}' "$expected")
  timeout "$run_limit" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$folder/obj/bench" +verilator+seed+1 +test=matrix +case="$name" +variant="$variant" \
    +cases="$cases_root" +revision=final +period_ns=8.333 >"$log" 2>&1
  status=$?
  matched=$(grep -c "$name $variant: all $words reports match" "$log")
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name $variant: time-out after $run_limit s"
  elif [ "$status" -ne 0 ]; then
    echo "FAIL $name $variant: exit status $status"
  elif grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "FAIL $name $variant: $(grep -c 'BENCH FAIL:' "$log") failed checks"
  elif [ "$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)" != "BENCH PASS" ] \
      || [ "$matched" -ne 1 ]; then
    echo "FAIL $name $variant: no BENCH PASS with all $words words matched"
  else
    echo "PASS $name $variant: $words words ($((SECONDS - begin)) s)"
    return
  fi
  grep -m 4 'BENCH FAIL:' "$log" | sed 's/^/  /'
}

# Run at most four at a time, reporting each as it ends
total=$((${#names[@]} * ${#variants[@]}))
echo "matrix: $total runs from $cases_root, $jobs at a time"
for name in "${names[@]}"; do
  for variant in "${variants[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    expected=$cases_root/$name/expected.hex
    [ "$variant" = enabled ] || expected=$cases_root/$name/expected_$variant.hex
    (run_one "$name" "$variant" "$expected" >"$folder/logs/$name.$variant.part"
     flock 9
     mv "$folder/logs/$name.$variant.part" "$folder/logs/$name.$variant.result"
     ended=$(find "$folder/logs" -name '*.result' | wc -l)
     echo "matrix: [$ended/$total] $(cat "$folder/logs/$name.$variant.result")") 9>"$folder/progress.lock" &
  done
done
wait

# Verdict over every run's result
passed=0
failed=0
words=0
for name in "${names[@]}"; do
  for variant in "${variants[@]}"; do
    result=$folder/logs/$name.$variant.result
    if [ -f "$result" ] && head -n 1 "$result" | grep -q '^PASS '; then
      passed=$((passed + 1))
      words=$((words + $(head -n 1 "$result" | sed 's/.*: \([0-9]*\) words.*/\1/')))
    else
      failed=$((failed + 1))
    fi
  done
done
if [ "$failed" -eq 0 ] && [ "$passed" -eq "$total" ]; then
  verdict "PASS, $passed of $total runs, $words report words equal to the model's" 0
fi
verdict "FAIL, $failed of $total runs failed, logs in $folder/logs" 1
