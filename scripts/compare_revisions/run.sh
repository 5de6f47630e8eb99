#!/usr/bin/env bash
# Outline, macro, pin and grid comparison of the two revisions
# Usage: scripts/compare_revisions/run.sh [stage] (default 3_place)
# FINAL_DB names another database to compare with the base's, such as a deliberately broken copy.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
stage=${1:-3_place}
folder=build/compare
mkdir -p "$folder"
status=0

# Dump both databases
for design in nprach nprach_final; do
  database=build/$design/$stage.odb
  if [ "$design" = nprach_final ] && [ -n "${FINAL_DB:-}" ]; then
    database=$FINAL_DB
  fi
  if [ ! -f "$database" ]; then
    echo "compare: FAIL $database not found"
    exit 1
  fi
  if ! COMPARE_DB=$database COMPARE_OUT=$folder/$design.txt \
      openroad -no_init -no_splash -exit scripts/compare_revisions/outline.tcl >"$folder/$design.log" 2>&1; then
    echo "compare: FAIL reading $database, see $folder/$design.log"
    exit 1
  fi
  grep "^compare:" "$folder/$design.log"
done

# Compare each kind of line
for kind in die core rows macro pin straps strap; do
  base=$(grep -c "^$kind " "$folder/nprach.txt")
  if [ "$base" -eq 0 ]; then
    echo "compare: FAIL no $kind lines in the base revision's dump"
    status=1
  elif diff <(grep "^$kind " "$folder/nprach.txt") <(grep "^$kind " "$folder/nprach_final.txt") >"$folder/$kind.diff"; then
    echo "compare: PASS $kind ($base lines) the same in both revisions"
  else
    echo "compare: FAIL $kind differs, $(grep -c '^[<>]' "$folder/$kind.diff") lines in $folder/$kind.diff"
    status=1
  fi
done
exit $status
