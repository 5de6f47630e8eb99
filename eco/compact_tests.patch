diff -ru a/tests/matrix/run.sh b/tests/matrix/run.sh
--- a/tests/matrix/run.sh
+++ b/tests/matrix/run.sh
@@ -1,28 +1,28 @@
 #!/usr/bin/env bash
-# Case matrix at the ports after metal-only change 1
-# Usage: build/nprach_final_eco1/src/tests/matrix/run.sh [--cases FOLDER] [--design FILE] [case ...],
+# Case matrix at the ports of the compact derivative, the RTL of metal-only change 1
+# Usage: build/nprach_compact/src/tests/matrix/run.sh [--cases FOLDER] [--design FILE] [case ...],
 # from the repository root
 # Without case names, the 21 matrix folders, final_full_scale, eco1_limit0 and eco1_limit0_ambiguity
 # run, each with the correction enabled, disabled and at OFFSET_LIMIT 0. Every run at OFFSET_LIMIT 0
-# must give the words of the disabled run in the same cycles after the strobe. Run make eco1-rtl
+# must give the words of the disabled run in the same cycles after the strobe. Run make compact-rtl
 # first.
-# MATRIX_DIR (build/matrix_eco1 by default) receives the build and the logs. --design takes the RTL
+# MATRIX_DIR (build/matrix_compact by default) receives the build and the logs. --design takes the RTL
 # from another design file, such as designs/nprach_final.json, with this bench.
 
 set -u
 
 # Find the patched copy, which holds this script and the testbench
 source_root=$(cd "$(dirname "$0")/../.." && pwd)
-if [ ! -f designs/nprach_final_eco1.json ]; then
-  echo "matrix: designs/nprach_final_eco1.json not found, run from the repository root"
+if [ ! -f designs/nprach_compact.json ]; then
+  echo "matrix: designs/nprach_compact.json not found, run from the repository root"
   exit 1
 fi
 
 : "${PDK_ROOT:?PDK_ROOT must point at the installed PDK}"
 cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-folder=${MATRIX_DIR:-build/matrix_eco1}
-design=designs/nprach_final_eco1.json
+folder=${MATRIX_DIR:-build/matrix_compact}
+design=designs/nprach_compact.json
 # MATRIX_JOBS runs fewer at a time beside other work
 jobs=${MATRIX_JOBS:-4}
 run_limit=600
@@ -69,7 +69,7 @@
   fi
 done
 if [ ! -f "$source_root/.patched" ]; then
-  verdict "FAIL, no patched copy in $source_root, run make eco1-rtl first" 1
+  verdict "FAIL, no patched copy in $source_root, run make compact-rtl first" 1
 fi
 
 # RTL and bench in the order of the design file
diff -ru a/tests/xcheck/run.sh b/tests/xcheck/run.sh
--- a/tests/xcheck/run.sh
+++ b/tests/xcheck/run.sh
@@ -1,6 +1,6 @@
 #!/usr/bin/env bash
 # Four-state reset check of the RTL under Icarus
-# Usage: build/nprach_final_eco1/src/tests/xcheck/run.sh [replacement.sv ...], from the repository root
+# Usage: build/nprach_compact/src/tests/xcheck/run.sh [replacement.sv ...], from the repository root
 # A replacement file takes the place of the RTL file of the same name.
 
 set -u
@@ -8,9 +8,9 @@
 # Find the patched copy, which holds this script and the testbench
 source_root=$(cd "$(dirname "$0")/../.." && pwd)
 
-# Read the RTL list of metal-only change 1 from the repository root
-if [ ! -f designs/nprach_final_eco1.json ]; then
-  echo "xcheck: designs/nprach_final_eco1.json not found, run from the repository root"
+# Read the compact derivative's RTL list from the repository root
+if [ ! -f designs/nprach_compact.json ]; then
+  echo "xcheck: designs/nprach_compact.json not found, run from the repository root"
   exit 1
 fi
 
@@ -28,7 +28,7 @@
 # Copy the RTL, with replacements, in the order of the design file
 echo "xcheck: preparing the RTL in $folder/rtl"
 sources=()
-for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/nprach_final_eco1.json'))['files']))"); do
+for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/nprach_compact.json'))['files']))"); do
   name=$(basename "$file")
   source=$file
   for replacement in "$@"; do
