#!/usr/bin/env bash
# Four-state reset check with the layout's spare cells accounted for
# Usage: scripts/xcheck_spares/run.sh XCHECK_SCRIPT NETLIST.v
# The four-state reset check runs on the RTL (XCHECK_SCRIPT). The spare cells exist only in the layout,
# so it cannot see them: this counts them by name in the layout's netlist and says what is left out and
# why. A missing netlist fails.

set -u
xcheck=${1:?the four-state check script}
netlist=${2:?the layout netlist}
status=0

"$xcheck" || status=1

if [ ! -s "$netlist" ]; then
  echo "FAIL spare cells: no layout netlist $netlist"
  exit 1
fi
cells=$(grep -cE '^ *sg13g2_[a-z0-9_]+ +spare_g[0-9]+_' "$netlist")
if [ "$cells" -eq 0 ]; then
  echo "FAIL spare cells: none in $netlist, against the spare plan"
  exit 1
fi
flops=$(grep -cE '^ *sg13g2_sdfrbpq_1 +spare_g[0-9]+_flop_' "$netlist")
echo "xcheck: the layout holds $cells spare cells (spare_g*), $flops of them flops; the RTL that this check simulates holds none"
echo "xcheck: left out: all $cells spare cells. Their inputs are tied and their outputs open, so no X from them reaches a register or a port;"
echo "xcheck: a spare flop (RESET_B tied high, D tied low) holds X only until its first clock edge. A change that uses spares changes the RTL, and this check then runs on that RTL."
exit $status
