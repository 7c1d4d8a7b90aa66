#!/bin/bash
# =============================================================================
# exit_figures.sh : exit figures of the routed netlist from sign-off
# =============================================================================

set -euo pipefail

output=${1:-}
signoff_dir=${EXIT_SIGNOFF_DIR:-build/signoff/srl}
run=${EXIT_RUN:-}
mutation=${EXIT_MUTATION:-}
report=$signoff_dir/report.json
logs=$signoff_dir/gatesim/final
starts="seed1 seed2 seed3 ones"

fail() {
  echo "EXIT FIGURES FAIL: $*"
  exit 1
}

[ -n "$output" ] || fail "no output file given"
[ -r "$report" ] || fail "cannot read $report"
case "$mutation" in
  ""|lost_bank5) ;;
  *) fail "unknown mutation $mutation" ;;
esac

# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------

# The figures are taken only from runs that sign-off's gatesim check passed
# on the final netlist, and the database they came from is named by its hash.
read_report() {
  python3 - "$report" "$1" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
if sys.argv[2] == "database":
    found = [f"{path} sha256 {digest[:16]}" for path, digest in report.get("inputs", {}).items()
             if path.endswith("6_final.odb")]
    print(found[0] if len(found) == 1 else "missing")
else:
    items = report.get("checks", {}).get("gatesim", {}).get("items", [])
    status = [item["status"] for item in items if item["name"] == sys.argv[2]]
    print(status[0] if len(status) == 1 else "missing")
EOF
}

database=$(read_report database) || fail "cannot parse $report"
[ "$database" != missing ] || fail "$report names no routed database (6_final.odb)"

# -----------------------------------------------------------------------------
# Figures of each run
# -----------------------------------------------------------------------------

declare -A required=(
  [latency]="load_latency_bank0 load_latency_bank1 load_latency_bank2 load_latency_bank3
             load_latency_bank4 load_latency_bank5 load_latency_bank6 load_latency_bank7"
  [workload]="load_searches_per_cycle stores_in_per_cycle stores_out_per_cycle"
  [burst]="burst_stores_per_cycle"
)

figures() {
  local log=$1
  if [ "$mutation" = lost_bank5 ]; then
    grep '^FIGURE ' "$log" | grep -v '^FIGURE load_latency_bank5 ' || true
  else
    grep '^FIGURE ' "$log" || true
  fi
}

body=$(mktemp)
trap 'rm -f "$body" "$output.new"' EXIT

for test in latency workload burst; do
  status=$(read_report "final/test=$test") || fail "cannot parse $report"
  [ "$status" = pass ] || fail "test=$test: sign-off's gatesim on the final netlist gives '$status'"

  # Every start must print every figure, and the same lines as the first
  first=""
  for start in $starts; do
    log=$logs/run.test=$test.$start.log
    [ -r "$log" ] || fail "test=$test: cannot read $log"
    lines=$(figures "$log")
    for name in ${required[$test]}; do
      grep -q "^FIGURE $name " <<< "$lines" || fail "test=$test: no FIGURE $name from start $start"
    done
    if [ -z "$first" ]; then
      first=$lines
    elif [ "$lines" != "$first" ]; then
      fail "test=$test: start $start printed other figures than seed1"
    fi
  done

  echo "" >> "$body"
  echo "test=$test" >> "$body"
  echo "$first" >> "$body"
done

# -----------------------------------------------------------------------------
# Excerpt
# -----------------------------------------------------------------------------

{
  echo "Exit figures on the routed netlist${run:+ of run $run}, written by make exit-figures"
  echo "(scripts/exit_figures.sh) from the FIGURE lines of sign-off's gatesim runs on the"
  echo "final netlist: $database."
  echo "Cells are zero-delay models from Liberty, the RAMs are the behavioural models in"
  echo "tb/ram, and scan_en is held low. Each run started from seed1, seed2, seed3 and all"
  echo "ones, and all four printed these lines."
  cat "$body"
} > "$output.new"
mv "$output.new" "$output"
cat "$output"
