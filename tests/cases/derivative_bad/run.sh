#!/usr/bin/env bash
# The derivative comparison fails on two swapped pins
set -uo pipefail
cd "$(dirname "$0")/../../.."
reference=${1:-build/nprach_final/6_final.odb}
folder=build/derivative_bad
rm -rf "$folder"
mkdir -p "$folder"

# Write the copy with two neighbouring pins swapped
echo "derivative_bad: writing a copy of $reference with two pins swapped"
if ! SWAP_DB=$reference SWAP_OUT=$folder/6_final.odb \
    openroad -no_init -no_splash -exit tests/cases/derivative_bad/swap_pins.tcl >"$folder/swap.log" 2>&1; then
  grep "^derivative_bad:" "$folder/swap.log"
  echo "derivative_bad: FAIL, the copy could not be written, see $folder/swap.log"
  exit 1
fi
grep "^derivative_bad:" "$folder/swap.log"
edge=$(sed -n 's/^derivative_bad: swapped .* on the \([a-z]*\) edge$/\1/p' "$folder/swap.log")
if [ -z "$edge" ]; then
  echo "derivative_bad: FAIL, the swap script named no edge"
  exit 1
fi

# Compare the copy with the reference
echo "derivative_bad: comparing the copy with the reference"
scripts/compare_derivative/run.sh "$reference" "$folder/6_final.odb" "$folder/compare" >"$folder/compare.log" 2>&1
status=$?
grep "^compare: \(PASS\|FAIL\)" "$folder/compare.log"

# Check that only the swapped edge failed
wrong=0
if [ "$status" -eq 0 ]; then
  echo "derivative_bad: the comparison passed the swapped copy"
  wrong=1
fi
if ! grep -q "^compare: FAIL $edge edge pin order" "$folder/compare.log"; then
  echo "derivative_bad: the comparison did not fail the $edge edge"
  wrong=1
fi
if ! grep -q "^compare: FAIL 1 of [0-9]* items differ" "$folder/compare.log"; then
  echo "derivative_bad: the comparison failed more than the $edge edge, or could not run"
  wrong=1
fi
if [ "$wrong" -ne 0 ]; then
  echo "derivative_bad: FAIL, see $folder/compare.log"
  exit 1
fi
echo "derivative_bad: the comparison failed the $edge edge of the swapped copy, as it should"
