#!/usr/bin/env bash
# =============================================================================
# check.sh : the project's test command, as run by CI
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
flow_threads=${FLOW_THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-6}
mkdir -p build/check

# The flow and the function checks share the machine, so they start together.
make -s flow-ci THREADS="$flow_threads" > build/check/flow.log 2>&1 &
flow_pid=$!

passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# Function: lock, design, bench, coverage, mutants
echo "=== function"
signoff run signoff/srl.toml --only lock,design,bench,coverage,mutants \
  -j "$signoff_threads" --out build/signoff/ci-function
record function $?

# Four-state reset
echo "=== xcheck"
bash scripts/xcheck_reset.sh
record xcheck $?

# Synthesis through global placement, floorplan check, early sign-off
echo "=== flow"
wait "$flow_pid"
flow_status=$?
tail -n 40 build/check/flow.log
record flow "$flow_status"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
