# Step runner for scripts/ci.sh and scripts/signoff.sh

passed=0
failed=0
declare -A result

# Run one step: NEEDS="a b" step NAME COMMAND...
# A step whose prerequisite failed is not run and counts as failed.
step() {
  local name=$1
  shift
  local needs=${NEEDS:-}
  for need in $needs; do
    if [[ ${result[$need]:-fail} != pass ]]; then
      echo "== $name: not run, $need failed"
      result[$name]=fail
      failed=$((failed + 1))
      return
    fi
  done
  echo "== $name ($(date +%H:%M))"
  if "$@"; then
    result[$name]=pass
    passed=$((passed + 1))
  else
    echo "== $name: FAILED"
    result[$name]=fail
    failed=$((failed + 1))
  fi
}
