#!/usr/bin/env bash
# Four-state reset check of the RTL under Icarus
# Usage: tests/xcheck/run.sh [replacement.sv ...]
# A replacement file takes the place of the RTL file of the same name.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the installed PDK}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
folder=build/tb/xcheck
passed=0
failed=0

rm -rf "$folder"
mkdir -p "$folder/rtl"

# Copy the RTL, with replacements, in the order of the design file
echo "xcheck: preparing the RTL in $folder/rtl"
sources=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/nprach.json'))['files']))"); do
  name=$(basename "$file")
  source=$file
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$name" ]; then
      source=$replacement
      echo "xcheck: $name taken from $replacement"
    fi
  done
  # Icarus cannot parse property implication, so concurrent assertions are left out
  python3 - "$source" "$folder/rtl/$name" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bassert\s+property\b[^;]*;", "", text)
open(sys.argv[2], "w").write(text)
EOF
  sources+=("$folder/rtl/$name")
done

# Build with the kit's behavioural models from their installed place
echo "xcheck: building with iverilog"
if iverilog -g2012 -gno-specify -gno-assertions -o "$folder/xcheck.vvp" -s nprach_xcheck_tb \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "${sources[@]}" tests/xcheck/nprach_xcheck_tb.sv >"$folder/build.log" 2>&1; then
  echo "PASS build"
  passed=$((passed + 1))
else
  grep -v "sorry: ifnone" "$folder/build.log" | head -n 10
  echo "FAIL build: see $folder/build.log"
  failed=$((failed + 1))
fi

# Simulate and count the verdicts
if [ "$failed" -eq 0 ]; then
  echo "xcheck: simulating"
  vvp -n "$folder/xcheck.vvp" >"$folder/run.log" 2>&1
  grep -v "^VCD\|^\$finish" "$folder/run.log"
  run_passed=$(grep -c "^PASS " "$folder/run.log")
  run_failed=$(grep -c "^FAIL " "$folder/run.log")
  if [ "$run_passed" -eq 0 ]; then
    echo "FAIL simulation: no verdict, see $folder/run.log"
    run_failed=$((run_failed + 1))
  fi
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
