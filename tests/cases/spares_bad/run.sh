#!/usr/bin/env bash
# The floorplan check fails on a placed database with broken spare cells, naming each fault
set -uo pipefail
cd "$(dirname "$0")/../../.."
openroad -no_init -no_splash -exit tests/cases/spares_bad/break_spares.tcl || exit 1
DESIGN=nprach_final CHECK_DB=build/spares_bad/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/spares_bad/check.log 2>&1
status=$?
cat build/spares_bad/check.log | grep "check:\|FLOORPLAN"
missing=0
for expected in "spares where the plan bars them, first spare_g001_" "spare groups incomplete, first spare_g002" \
    "spare pins not tied or outputs not open" "FLOORPLAN CHECK FAIL"; do
  if ! grep -q "$expected" build/spares_bad/check.log; then
    echo "spares_bad: the check did not report: $expected"
    missing=1
  fi
done
if [ "$status" -eq 0 ] || [ "$missing" -ne 0 ]; then
  echo "spares_bad: FAIL, the floorplan check passed a broken database or missed a fault"
  exit 1
fi
echo "spares_bad: the floorplan check failed on each fault, as it should"
