#!/bin/bash
# Rules check on the small routed cases
#
# usage: tests/cases/rules_bad.sh [--reuse]

set -uo pipefail
cd "$(dirname "$0")/../.."
case_dir=${CASE_DIR:-build/checks/rules}
threads=${NUM_THREADS:-4}
export CASE_DIR=$case_dir NUM_THREADS=$threads

# Build the cases
# --reuse keeps cases that are already built.
if [[ ${1:-} != --reuse || ! -f $case_dir/bad_clock.odb || ! -f $case_dir/top_bad_origin.odb ]]; then
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  echo "rules_bad: building the cases in $case_dir"
  if ! openroad -no_init -no_splash -exit -threads "$threads" tests/cases/rules_cases.tcl > "$case_dir/build.log" 2>&1; then
    tail -20 "$case_dir/build.log"
    echo "rules_bad: FAIL, the cases could not be built, see $case_dir/build.log"
    exit 1
  fi
  grep "^rules_cases:" "$case_dir/build.log"
fi

# Run the check on each case
# The clean cases must pass, and each bad case must fail on its own count
# alone. The top cases hold only the clk domain of the top's constraints.
fail_line() {
  echo "^rules_check: FAIL clock segments $1, unpadded cells $2, reserved-track wires $3, misaligned partition tracks $4$"
}
some="[1-9][0-9]*"
failures=0
for entry in "clean picrite_cluster PASS" "bad_clock picrite_cluster clock" "bad_padding picrite_cluster padding" \
    "bad_reserved picrite_cluster reserved" "top_clean picrite PASS" "top_bad_origin picrite partition"; do
  read -r name level expected <<< "$entry"
  log=$case_dir/$name.check.log
  clock_ports=""
  [[ $level == picrite ]] && clock_ports=clk
  RULES_DB=$case_dir/$name.odb LEVEL=$level RULES_CLOCK_PORTS=$clock_ports \
    openroad -no_init -no_splash -exit -threads 1 scripts/rules_check.tcl > "$log" 2>&1
  status=$?
  summary=$(grep "^rules_check: \(PASS\|FAIL\)" "$log" | tail -1)
  echo "rules_bad: $name ($level) exited $status: ${summary#rules_check: }"
  case $expected in
    PASS) pattern="^rules_check: PASS" ;;
    clock) pattern=$(fail_line "$some" 0 0 0) ;;
    padding) pattern=$(fail_line 0 "$some" 0 0) ;;
    reserved) pattern=$(fail_line 0 0 "$some" 0) ;;
    partition) pattern=$(fail_line 0 0 0 "$some") ;;
  esac
  want_status=$([[ $expected == PASS ]] && echo 0 || echo 1)
  if [[ $status -ne $want_status ]] || ! grep -q "$pattern" "$log"; then
    echo "rules_bad: $name did not give the expected result, see $log"
    failures=$((failures + 1))
  fi
done

if [[ $failures -ne 0 ]]; then
  echo "rules_bad: FAIL, $failures cases wrong"
  exit 1
fi
echo "rules_bad: PASS, the clean cases pass and each bad case fails on its own count"
