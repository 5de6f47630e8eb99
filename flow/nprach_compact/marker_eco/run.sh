#!/usr/bin/env bash
# Compact derivative: route again the nets of router markers that detailed routing did not report
# Usage: flow/nprach_compact/marker_eco/run.sh, from the repository root, with BUILD_DIR set
# The router's check of the whole routed database can find a marker that detailed routing did not
# report at its end. On the layout of the delay check, one Metal2 spacing marker on a single net
# (u_report_fifo.entries[2][4], inside sg13g2_a221oi_1 _097727_) stood in 5_route.odb and
# 5_3_fix.odb while the route and fix stages' reports were empty, and the decap step of the final
# stage stopped on it. Routing the net again alone gave the same wires and the same marker, so each
# marker's area is blocked on its layer while the nets that it names are routed again, in a process
# that makes the blockages before its first router command. A new process checks the saved stage
# again, and any marker left stops the stage.

set -uo pipefail
build=${BUILD_DIR:?BUILD_DIR must name the build folder}
eco=flow/nprach_compact/marker_eco
mkdir -p "$build/reports" "$build/logs"
openroad=(openroad -no_init -no_splash -exit)
export MARKER_ECO_REPORT=$build/reports/5_7_marker_drc.rpt MARKER_ECO_ROUTE_REPORT=$build/reports/5_7_marker_route_drc.rpt
rm -f "$MARKER_ECO_REPORT" "$MARKER_ECO_ROUTE_REPORT"

"${openroad[@]}" -log "$build/logs/5_7_marker_check.log" $eco/check.tcl || exit 1
if [ ! -f "$MARKER_ECO_REPORT" ]; then
  echo "marker_eco: FAIL, the router's check wrote no report"
  exit 1
fi
if [ ! -s "$MARKER_ECO_REPORT" ]; then
  echo "marker_eco: no router marker on the routed database, nothing to route"
  exit 0
fi
echo "marker_eco: $(grep -c '^violation type' "$MARKER_ECO_REPORT") router markers: $(grep -o 'net:[^ ]*' "$MARKER_ECO_REPORT" | sort -u | tr '\n' ' ')"
"${openroad[@]}" -log "$build/logs/5_7_marker_route.log" $eco/route.tcl || exit 1

# Check the saved stage again in a new process
export MARKER_ECO_REPORT=$build/reports/5_7_marker_after_drc.rpt
rm -f "$MARKER_ECO_REPORT"
"${openroad[@]}" -log "$build/logs/5_7_marker_recheck.log" $eco/check.tcl || exit 1
if [ ! -f "$MARKER_ECO_REPORT" ] || [ -s "$MARKER_ECO_REPORT" ]; then
  echo "marker_eco: FAIL, router markers remain after the marker nets were routed again, see $MARKER_ECO_REPORT"
  exit 1
fi

# Extract the result again and hold every net to one piece, as the clock reroute does before it
EXTRACT_STAGE=5_3_fix "${openroad[@]}" -log "$build/logs/5_7_marker_extract.log" flow/lib/extract.tcl || exit 1
python3 flow/nprach_compact/clock_eco/split_nets.py "$build/5_3_fix.spef" "$build/reports/5_7_marker_split_nets.txt" || exit 1
if [ -s "$build/reports/5_7_marker_split_nets.txt" ]; then
  echo "marker_eco: FAIL, extracted nets leave a pin apart: $(tr '\n' ' ' < "$build/reports/5_7_marker_split_nets.txt")"
  exit 1
fi
echo "marker_eco: no router marker left"
