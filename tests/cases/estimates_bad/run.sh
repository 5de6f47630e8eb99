#!/usr/bin/env bash
# Estimates step on a bad input

# Copy the final revision's repaired database and the flow into build/estimates_bad, cap every pin's slew
# at 0.3 ns in the copy's functional constraints, where the repaired layout reaches 0.48 ns, and expect
# the estimates step to stop with FLW-0072
set -u
cd "$(dirname "$0")/../../.."
bad=build/estimates_bad
rm -rf $bad
mkdir -p $bad/nprach_final/reports $bad/nprach_final/logs
cp -r flow $bad/flow
echo "set_max_transition 0.3 [current_design]" >> $bad/flow/nprach_final/nprach_func.sdc
for file in 5_3_fix.odb base_layout.tcl reports/5_3_fix_estimates.txt; do
  cp build/nprach_final/$file $bad/nprach_final/$file || exit 1
done
echo "estimates_bad: slew capped at 0.3 ns, running the estimates step"
DESIGN=nprach_final BUILD_DIR=$bad/nprach_final FLOW_DIR=$bad/flow \
  openroad -no_init -no_splash -exit -log $bad/nprach_final/logs/5_5_estimates.log $bad/flow/nprach_final/route_estimates.tcl > $bad/run.log 2>&1
status=$?
grep -h "FLW-0072\|slew:" $bad/run.log | cut -c1-160
if [ $status -ne 0 ] && grep -q "FLW-0072" $bad/run.log; then
  echo "estimates_bad: the estimates step stopped, as it must"
  exit 0
fi
echo "estimates_bad: FAIL, the estimates step did not stop on the capped slew (exit $status)"
exit 1
