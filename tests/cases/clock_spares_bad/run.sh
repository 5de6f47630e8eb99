#!/usr/bin/env bash
# The clock and spare check fails on clock wires over spare pins and passes without them
set -uo pipefail
cd "$(dirname "$0")/../../.."
python=${PYTHON_EXE:-python3}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
case=tests/cases/clock_spares_bad
folder=build/clock_spares/case
rm -rf "$folder"
mkdir -p "$folder"
wrong=0

# Build the three layouts: as drawn, with the clock over two spare pins, and with no clock net
echo "clock_spares_bad: building the layouts in $folder"
cp "$case/spares.def" "$folder/good.def"
sed "/^      + ROUTED Metal2 ( 11520 5880 )/r $case/clock_over_pins.txt" "$case/spares.def" > "$folder/bad.def"
sed "s/+ USE CLOCK + NONDEFAULTRULE/+ USE SIGNAL + NONDEFAULTRULE/" "$case/spares.def" > "$folder/no_clock.def"
if cmp -s "$folder/good.def" "$folder/bad.def" || cmp -s "$folder/good.def" "$folder/no_clock.def"; then
  echo "clock_spares_bad: FAIL, a layout was not built"
  exit 1
fi

# Run the check on each layout
for layout in good bad no_clock; do
  echo "clock_spares_bad: checking $layout.def"
  "$python" scripts/clock_spares.py "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" "$folder/$layout.def" \
    --report "$folder/$layout.txt" > "$folder/$layout.log" 2>&1
  echo $? > "$folder/$layout.status"
  grep "^clock_spares: \(violation\|PASS\|FAIL\)" "$folder/$layout.log"
done

# The layout as drawn passes, with the flop's clock pin and the signal wire allowed
if [ "$(cat "$folder/good.status")" -ne 0 ] || ! grep -q "^clock_spares: PASS" "$folder/good.log"; then
  echo "clock_spares_bad: the layout as drawn did not pass"
  wrong=1
fi

# The offending wire gives exactly the o21ai output and the flop output
expected=$(printf '%s\n' "spare_g001_flop_0 Q clk_spare Metal2" "spare_g001_oai21_0 Y clk_spare Metal2")
found=$(grep -v "^#\|^clock_spares:" "$folder/bad.txt" 2>/dev/null | cut -d' ' -f1-4 | sort)
if [ "$(cat "$folder/bad.status")" -ne 1 ] || ! grep -q "^clock_spares: FAIL 2 " "$folder/bad.log"; then
  echo "clock_spares_bad: the check did not fail with two violations on the offending wire"
  wrong=1
fi
if [ "$found" != "$expected" ]; then
  echo "clock_spares_bad: the report names other pins than the o21ai Y and the flop Q:"
  echo "$found"
  wrong=1
fi

# A layout without a clock net cannot be checked, so it must not pass
if [ "$(cat "$folder/no_clock.status")" -eq 0 ] || ! grep -q "^clock_spares: FAIL cannot check: .*no clock nets" "$folder/no_clock.log"; then
  echo "clock_spares_bad: the check did not refuse a layout without a clock net"
  wrong=1
fi

if [ "$wrong" -ne 0 ]; then
  echo "clock_spares_bad: FAIL"
  exit 1
fi
echo "clock_spares_bad: the check failed on the o21ai Y and flop Q pins only, passed the layout as drawn and refused one without a clock, as it should"
