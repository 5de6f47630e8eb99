#!/usr/bin/env bash
# Four-state reset check with the layout's spare cells accounted for
# Usage: scripts/xcheck_spares/run.sh XCHECK_SCRIPT NETLIST.v
# The four-state reset check runs on the RTL (XCHECK_SCRIPT). The unused spare cells exist only in the
# layout, so it cannot see them: this sorts the layout netlist's spares into those that a metal-only
# change uses, which are logic of the changed RTL, and the unused ones, which it counts and leaves out.
# A missing netlist fails, and so does a check script that reads another level's RTL list.

set -u
xcheck=${1:?the four-state check script}
netlist=${2:?the layout netlist}
: "${PDK_ROOT:?PDK_ROOT must point at the installed PDK}"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
status=0

# Find the level from the check's copy (build/LEVEL/src/tests/xcheck/run.sh)
level=${DESIGN:-$(echo "$xcheck" | sed -n 's|^\(\./\)\{0,1\}build/\([^/]*\)/src/.*|\2|p')}
if [ -z "$level" ]; then
  echo "FAIL xcheck: no level for $xcheck, set DESIGN"
  exit 1
fi
if ! grep -q "designs/$level\.json" "$xcheck"; then
  echo "FAIL xcheck: $xcheck does not read designs/$level.json, so it would simulate another level's RTL"
  exit 1
fi
echo "xcheck: $level, RTL list designs/$level.json"

# Icarus asks for a cast where a conditional of two enum labels is assigned to an enum variable (the
# estimator's delay check: 'state <= checking ? CHECK : PRODUCT;'). Each RTL file of the level that
# holds such an assignment goes to the check as a replacement with the if-else that it means; the
# check's own script and the RTL stay as they are.
rewritten=build/$level/xcheck_icarus
rm -rf "$rewritten"
mkdir -p "$rewritten"
replacements=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))"); do
  python3 - "$file" "$rewritten/$(basename "$file")" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
pattern = r"\b(\w+)\s*<=\s*(\w+)\s*\?\s*([A-Z][A-Z0-9_]*)\s*:\s*([A-Z][A-Z0-9_]*)\s*;"
for match in re.finditer(pattern, text):
    print(f"xcheck: {sys.argv[1]}: '{match.group(0)}' written as an if-else for Icarus")
new = re.sub(pattern, r"if (\2) \1 <= \3; else \1 <= \4;", text)
if new != text:
    open(sys.argv[2], "w").write(new)
EOF
  if [ -f "$rewritten/$(basename "$file")" ]; then
    replacements+=("$rewritten/$(basename "$file")")
  fi
done

"$xcheck" "${replacements[@]}" || status=1

# Sort the layout's spare cells
if [ ! -s "$netlist" ]; then
  echo "FAIL spare cells: no layout netlist $netlist"
  exit 1
fi
echo "xcheck: reading the spare cells of $netlist"
python3 "$(dirname "$0")/spares.py" --netlist "$netlist" --liberty "$liberty" || status=1
exit $status
