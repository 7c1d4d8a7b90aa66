#!/usr/bin/env bash
# =============================================================================
# check.sh : the project's test command, as run by CI
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# Function: lock, design, bench, mutants, coverage
step function signoff run signoff/srl.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# Four-state reset
step xcheck bash scripts/xcheck_reset.sh

# Flow through global placement
step flow make -s flow-ci NUM_CORES="$threads"

# Constraints and taps on the placed database
step early signoff run signoff/srl.toml --early build/flow/ci/3_place.odb --out build/signoff/ci-early

# Placed design against the floorplan and scan plan
step floorplan bash scripts/check_floorplan.sh build/flow/ci

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
