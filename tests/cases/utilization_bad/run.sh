#!/usr/bin/env bash
# The floorplan check fails a routed layout below its level's utilization range
set -uo pipefail
cd "$(dirname "$0")/../../.."
database=${1:-build/nprach_compact/3_place.odb}
folder=build/utilization_bad
mkdir -p "$folder"

# Make the placed database read as routed, at its placement utilization
if ! UTILIZATION_DB=$database UTILIZATION_OUT=$folder/3_place.odb \
    openroad -no_init -no_splash -exit tests/cases/utilization_bad/add_wire.tcl > "$folder/add_wire.log" 2>&1; then
  echo "utilization_bad: FAIL, the copy could not be written, see $folder/add_wire.log"
  exit 1
fi
grep "^utilization_bad:" "$folder/add_wire.log"

# Check it as the compact derivative
DESIGN=nprach_compact CHECK_DB=$folder/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$folder/check.log" 2>&1
status=$?
grep "check: .*utilization\|FLOORPLAN" "$folder/check.log"
if [ "$status" -eq 0 ] || ! grep -q "check: FAIL utilization [0-9.]*% below 54.0%" "$folder/check.log"; then
  echo "utilization_bad: FAIL, the floorplan check did not fail the utilization below its range"
  exit 1
fi
echo "utilization_bad: the floorplan check failed the routed layout below 54.0%, as it should"
