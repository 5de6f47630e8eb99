#!/usr/bin/env bash
# Compact derivative: reroute the clock nets that run over spare pins
# Usage: flow/nprach_compact/clock_eco/run.sh, from the repository root, with BUILD_DIR set
# Every other net is held while the listed nets are routed again with Metal2 blocked over the spare
# pins. Nets whose extracted network leaves a pin apart from the rest, which the router's check takes
# as closed, are routed again with them. A signal net that the router finds in a violation with a rerouted net is released and routed
# too, for up to three rounds. The stage's database 5_3_fix.odb is then saved with the new wires.

set -uo pipefail
build=${BUILD_DIR:?BUILD_DIR must name the build folder}
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
eco=flow/nprach_compact/clock_eco
folder=$build/clock_eco
rm -rf "$folder"
mkdir -p "$folder" "$build/reports" "$build/logs"
openroad=(openroad -no_init -no_splash -exit)
export CLOCK_ECO_START=$folder/start.def CLOCK_ECO_END=$folder/end.def CLOCK_ECO_NETS=$folder/nets.txt

# Write the routed database as DEF and find the clock nets over spare pins
"${openroad[@]}" -log "$build/logs/5_6_clock_start.log" $eco/start.tcl || exit 1
python3 scripts/clock_spares.py "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" "$CLOCK_ECO_START" \
  --report "$build/reports/5_6_clock_spares_before.txt" --nets "$folder/clock_nets.txt" --blockages "$folder/spare_pins.def"
case $? in
  0|1) ;;
  *) echo "clock_eco: FAIL, the clock rule could not be checked"; exit 1 ;;
esac
python3 $eco/split_nets.py "$build/5_3_fix.spef" "$folder/split_nets.txt" || exit 1
cat "$folder/clock_nets.txt" "$folder/split_nets.txt" | sort -u > "$CLOCK_ECO_NETS"
if [ ! -s "$CLOCK_ECO_NETS" ]; then
  echo "clock_eco: no clock wire over a spare pin and no split net, nothing to reroute"
  exit 0
fi

# Route the listed nets with every other net held, releasing the router's held neighbours
routed=0
for round in 1 2 3; do
  echo "clock_eco: round $round, $(wc -l < "$CLOCK_ECO_NETS") nets to route"
  python3 flow/nprach_final_eco1/hold_nets.py "$lef/sg13g2_tech.lef" "$CLOCK_ECO_START" "$CLOCK_ECO_NETS" "$folder/held.def" || exit 1
  python3 $eco/block_pins.py "$folder/held.def" "$folder/spare_pins.def" "$folder/held_blocked.def" || exit 1
  drc=$build/reports/5_6_clock_drc_$round.rpt
  if CLOCK_ECO_HELD=$folder/held_blocked.def CLOCK_ECO_DRC=$drc CLOCK_ECO_ANTENNAS=$build/reports/5_6_clock_route_antennas.rpt \
      CLOCK_ECO_ROUTED=$folder/routed.def "${openroad[@]}" -log "$build/logs/5_6_clock_route_$round.log" $eco/route.tcl; then
    routed=1
    break
  fi
  if [ ! -s "$drc" ]; then
    echo "clock_eco: FAIL, the router stopped without a violation report, see $build/logs/5_6_clock_route_$round.log"
    exit 1
  fi
  released=$(grep -o 'net:[^ ]*' "$drc" | sed 's/^net://' | sort -u | grep -vxF -f "$CLOCK_ECO_NETS")
  if [ -z "$released" ]; then
    echo "clock_eco: FAIL, router violations among the rerouted nets alone, see $drc"
    exit 1
  fi
  echo "clock_eco: releasing $(echo "$released" | wc -l) neighbours: $(echo $released)"
  echo "$released" >> "$CLOCK_ECO_NETS"
done
if [ "$routed" -ne 1 ]; then
  echo "clock_eco: FAIL, router violations remain after three rounds"
  exit 1
fi

# Splice the new wires in, then hold the result to the rule and every other net to its route
CLOCK_ECO_ROUTED=$folder/routed.def "${openroad[@]}" -log "$build/logs/5_6_clock_splice.log" $eco/splice.tcl || exit 1
python3 scripts/clock_spares.py "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" "$CLOCK_ECO_END" \
  --report "$build/reports/5_6_clock_spares_after.txt" || exit 1
python3 $eco/compare.py "$CLOCK_ECO_START" "$CLOCK_ECO_END" "$CLOCK_ECO_NETS" "$build/reports/5_6_clock_nets.txt" || exit 1

# Extract the result and hold every net to one piece
EXTRACT_STAGE=5_3_fix "${openroad[@]}" -log "$build/logs/5_6_clock_extract.log" flow/lib/extract.tcl || exit 1
python3 $eco/split_nets.py "$build/5_3_fix.spef" "$folder/split_after.txt" || exit 1
if [ -s "$folder/split_after.txt" ]; then
  echo "clock_eco: FAIL, extracted nets still leave a pin apart: $(cat "$folder/split_after.txt" | tr '\n' ' ')"
  exit 1
fi
