#!/usr/bin/env bash
# Pin order, macro and grid comparison of a derived layout

set -u
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 REFERENCE_DB DERIVED_DB [OUT_FOLDER]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
reference_db=$(realpath -ms -- "$1")
derived_db=$(realpath -ms -- "$2")
folder=$(realpath -ms -- "${3:-$root/build/compare_derivative}")
cd "$root"
mkdir -p "$folder"
echo "compare: reference $reference_db"
echo "compare: derived $derived_db"

# Check that both databases exist
for database in "$reference_db" "$derived_db"; do
  if [ ! -f "$database" ]; then
    echo "compare: FAIL database $database not found"
    exit 1
  fi
done

# Dump both databases
line_format='^(pin (west|east|south|north) [0-9]+\.[0-9]+ [^ ]+|macro [^ ]+ [0-9]+|grid [^ ]+ [^ ]+ (horizontal|vertical) widths [0-9.,]+ pitch [0-9]+\.[0-9]+|via [^ ]+( [^ ]+)+|end)$'
for side in reference derived; do
  database_var=${side}_db
  database=${!database_var}
  dump=$folder/$side.txt
  rm -f "$dump"
  start=$SECONDS
  COMPARE_DB=$database COMPARE_OUT=$dump \
    openroad -no_init -no_splash -exit scripts/compare_derivative/layout.tcl >"$folder/$side.log" 2>&1
  status=$?
  grep "^compare:" "$folder/$side.log"
  if [ "$status" -ne 0 ]; then
    echo "compare: FAIL reading the $side database (exit $status), see $folder/$side.log"
    exit 1
  fi
  if [ "$(tail -n 1 "$dump" 2>/dev/null)" != end ]; then
    echo "compare: FAIL the $side dump $dump is incomplete"
    exit 1
  fi
  unparsed=$(grep -cvE "$line_format" "$dump")
  if [ "$unparsed" -ne 0 ]; then
    echo "compare: FAIL $unparsed unparsed lines in the $side dump, first: $(grep -vE "$line_format" "$dump" | head -n 1)"
    exit 1
  fi
  for section in pin macro grid via; do
    if ! grep -q "^$section " "$dump"; then
      echo "compare: FAIL the $side dump has no $section lines"
      exit 1
    fi
  done
  echo "compare: dumped the $side database in $((SECONDS - start)) s"
done

# Compare two lists line by line and report the first difference
items=0
failures=0
compare_lists() {
  local label=$1 reference_file=$2 derived_file=$3
  local -a reference derived
  mapfile -t reference <"$reference_file"
  mapfile -t derived <"$derived_file"
  items=$((items + 1))
  if [ "${#reference[@]}" -eq 0 ] && [ "${#derived[@]}" -eq 0 ]; then
    echo "compare: FAIL $label, nothing to compare in either layout"
    failures=$((failures + 1))
    return
  fi
  local count=$((${#reference[@]} > ${#derived[@]} ? ${#reference[@]} : ${#derived[@]}))
  local index
  for ((index = 0; index < count; index++)); do
    if [ "${reference[index]:-}" != "${derived[index]:-}" ]; then
      echo "compare: FAIL $label, entry $((index + 1)) of ${#reference[@]} is '${reference[index]:-nothing}' in the reference and '${derived[index]:-nothing}' in the derived layout"
      failures=$((failures + 1))
      return
    fi
  done
  echo "compare: PASS $label, ${#reference[@]} entries the same"
}

# Compare the pin order on each edge
for edge in west east south north; do
  for side in reference derived; do
    awk -v edge="$edge" '$1 == "pin" && $2 == edge {print $4}' "$folder/$side.txt" >"$folder/$side.$edge"
  done
  if [ ! -s "$folder/reference.$edge" ] && [ ! -s "$folder/derived.$edge" ]; then
    echo "compare: no pins on the $edge edge of either layout"
    continue
  fi
  compare_lists "$edge edge pin order" "$folder/reference.$edge" "$folder/derived.$edge"
done

# Compare the macro masters and counts
for side in reference derived; do
  grep "^macro " "$folder/$side.txt" | cut -d' ' -f2- >"$folder/$side.macros"
done
compare_lists "macro masters" "$folder/reference.macros" "$folder/derived.macros"

# Compare the grid layer by layer
layers=$(cat "$folder/reference.txt" "$folder/derived.txt" | awk '$1 == "grid" {print $3}' | sort -u)
for layer in $layers; do
  for side in reference derived; do
    awk -v layer="$layer" '$1 == "grid" && $3 == layer {$1 = ""; $3 = ""; print}' "$folder/$side.txt" \
      | tr -s ' ' | sed 's/^ //' >"$folder/$side.grid.$layer"
  done
  compare_lists "$layer straps" "$folder/reference.grid.$layer" "$folder/derived.grid.$layer"
done
for side in reference derived; do
  grep "^via " "$folder/$side.txt" | cut -d' ' -f2- >"$folder/$side.vias"
done
compare_lists "grid via layers" "$folder/reference.vias" "$folder/derived.vias"

if [ "$items" -eq 0 ] || [ "$failures" -ne 0 ]; then
  echo "compare: FAIL $failures of $items items differ"
  exit 1
fi
echo "compare: PASS all $items items the same"
