#!/usr/bin/env bash
# Stage log check
# Fails a flow stage whose log shows an unconstrained endpoint, a constraint
# that matches nothing, an illegal placement, an unconnected supply or a
# global-route capacity that wrapped round below zero.
set -euo pipefail

log=${1:?usage: stage_log_check.sh LOG}
if [[ ! -s $log ]]; then
  echo "stage_log_check: $log is missing or empty"
  exit 1
fi

patterns=(
  'unconstrained endpoints'
  'STA-036[0-9]\].* not found'
  'STA-0391'
  'DPL-00[0-9][0-9]\].*(overlap|not legal|Placement check failed)'
  'PSM-00(38|39|69)'
  '\[ERROR '
  'Unconnected'
  'GRT-0113'
)

failed=0
for pattern in "${patterns[@]}"; do
  if grep -E -n "$pattern" "$log" | grep -v -E 'has no (PG|power) pins|0 unconstrained' | head -5 | sed "s|^|$log: |" | grep .; then
    failed=1
  fi
done

if ((failed)); then
  echo "stage_log_check: FAIL $log"
  exit 1
fi
echo "stage_log_check: PASS $log"
