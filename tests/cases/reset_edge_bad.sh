#!/bin/bash
# Reset edge check on the two-stage reset synchronizer
#
# usage: tests/cases/reset_edge_bad.sh

set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/checks/reset_edge_bad

# Copy the RTL and restore the old synchronizer
# The patch removes the two retiming stages, so each reset request asserts as
# soon as its reset input falls.
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if ! patch -p1 -d "$work" < tests/cases/reset_edge_bad.patch; then
  echo "reset_edge_bad: FAIL, reset_edge_bad.patch does not apply to rtl/"
  exit 1
fi

# Run the check on the RTL as it stands
# The edge testbench must pass there, so that the failure below comes from the patch.
scripts/reset_sim.sh --work "$work/base" > "$work/base.log"
row=$(grep "^reset_edge_tb: PASS" "$work/base.log")
if [[ -z $row ]]; then
  echo "reset_edge_bad: FAIL, the edge testbench does not pass on rtl/ as it stands, see $work/base.log"
  exit 1
fi
echo "reset_edge_bad: on rtl/ as it stands: ${row#reset_edge_tb: }"

# Run the check on the patched copy
# Both requests must be reported changing between clock edges.
scripts/reset_sim.sh --rtl-dir "$work/rtl" --work "$work/run" | tee "$work/run.log"
status=${PIPESTATUS[0]}
core=$(grep -c "ERROR at .*: core reset request went to 1 [0-9]* ps after the last clk edge" "$work/run.log")
apb=$(grep -c "ERROR at .*: APB reset request went to 1 [0-9]* ps after the last pclk edge" "$work/run.log")
if [[ $status -ne 0 && $core -gt 0 && $apb -gt 0 ]]; then
  echo "reset_edge_bad: PASS, the check failed with both reset requests asserting between clock edges"
  exit 0
fi
echo "reset_edge_bad: FAIL, the check did not report both requests asserting between edges (status $status)"
exit 1
