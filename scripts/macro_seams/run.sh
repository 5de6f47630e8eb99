#!/bin/sh
# Macro seam check: the kit's two KLayout rule decks, the main deck (ihp-sg13g2.drc) and the one with the
# extra rules (sg13g2_maximal.drc), on the places where two SRAM macros meet, cut out of a level's GDS
# (clip.py), with the markers counted in the seams (count.py).
#
# Usage: scripts/macro_seams/run.sh LAYOUT.gds OUT_DIR
set -u
gds=${1:?usage: run.sh LAYOUT.gds OUT_DIR}
out=${2:?usage: run.sh LAYOUT.gds OUT_DIR}
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc
threads=4
for file in "$gds" "$decks/ihp-sg13g2.drc" "$decks/rule_decks/sg13g2_maximal.drc"; do
  if [ ! -f "$file" ]; then
    echo "macro_seams: FAIL $file is missing"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
"$python" "$here/clip.py" "$gds" "$out" || exit 1
# The decks take relative paths from the input's folder: give them whole ones
clip=$(realpath "$out")
status=0
for deck in "$decks/ihp-sg13g2.drc" "$decks/rule_decks/sg13g2_maximal.drc"; do
  name=$(basename "$deck" .drc)
  echo "macro_seams: running $name on the seam clip"
  if ! klayout -b -zz -r "$deck" -rd input="$clip/seams.gds" -rd topcell=MACRO_SEAMS \
      -rd report="$clip/$name.lyrdb" -rd log="$clip/$name.log" -rd threads=$threads -rd run_mode=flat \
      > "$out/$name.out" 2>&1; then
    echo "macro_seams: FAIL $name did not finish, see $out/$name.out"
    status=1
  elif ! grep -q "DRC run for .* completed in" "$out/$name.out"; then
    echo "macro_seams: FAIL $name did not say that it completed, see $out/$name.out"
    status=1
  elif [ ! -s "$out/$name.lyrdb" ]; then
    echo "macro_seams: FAIL $name wrote no marker database"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
"$python" "$here/count.py" "$out/judged.txt" "$out/ihp-sg13g2.lyrdb" "$out/sg13g2_maximal.lyrdb"
