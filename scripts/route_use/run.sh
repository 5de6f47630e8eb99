#!/usr/bin/env bash
# Global-route use by floorplan region
# Usage: scripts/route_use/run.sh GLOBAL_ROUTE_DB [OUT_FOLDER]
set -uo pipefail
cd "$(dirname "$0")/../.."
database=${1:?a globally routed database}
folder=${2:-build/route_use}
mkdir -p "$folder"
dump=$folder/$(basename "$database" .odb).txt
if [ ! -f "$database" ]; then
  echo "route_use: FAIL $database not found"
  exit 1
fi
echo "route_use: reading $database"
if ! ROUTE_USE_DB=$database ROUTE_USE_OUT=$dump openroad -no_init -no_splash -exit scripts/route_use/dump.tcl > "$folder/dump.log" 2>&1; then
  grep "route_use:" "$folder/dump.log"
  echo "route_use: FAIL reading $database, see $folder/dump.log"
  exit 1
fi
python3 scripts/route_use/regions.py "$dump"
