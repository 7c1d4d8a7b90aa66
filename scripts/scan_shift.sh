#!/bin/bash
# =============================================================================
# scan_shift.sh : scan shift simulation of the final srl netlist
# =============================================================================

set -euo pipefail

netlist=${SCAN_NETLIST:-}
chains=${SCAN_CHAINS_REPORT:-}
work=${SCAN_WORK:-build/scan_shift}
mutation=${SCAN_MUTATION:-}
limit=500
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for path in "$netlist" "$chains"; do
  [ -n "$path" ] && [ -r "$path" ] || fail "cannot read '$path' (SCAN_NETLIST, SCAN_CHAINS_REPORT)"
done
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Netlist, as written or with one planted fault
# -----------------------------------------------------------------------------

case "$mutation" in
  "")
    design=$netlist
    ;;
  broken_chain)
    # The first scan input of the netlist tied low
    design=$work/broken_chain.v
    perl -0pe 's/\.SI\([^()]*\)/.SI(1\x27b0)/' "$netlist" > "$design"
    cmp -s "$netlist" "$design" && fail "the netlist has no scan input to break"
    ;;
  *)
    fail "unknown mutation $mutation"
    ;;
esac

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

# Lengths from the stitching report, one a line in hex. Every scan flop of
# the netlist must sit on exactly one chain.
awk '$1 ~ /^[0-9]+$/ && $2 ~ /^a?clk$/ { printf "%x\n", $3 }' "$chains" > "$work/lengths.hex"

chain_count=$(wc -l < "$work/lengths.hex")
[ "$chain_count" -eq 20 ] || fail "$chain_count chains in $chains, 20 planned"

longest=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /^a?clk$/ { if ($3 > m) m = $3 } END { print m }' "$chains")
[ "$longest" -le "$limit" ] || fail "a chain of $longest flops, limit $limit"

stitched=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /^a?clk$/ { s += $3 } END { print s }' "$chains")
flops=$(grep -cE '^\s*SDFH\w+\s' "$design" || true)
[ "$stitched" -eq "$flops" ] || fail "$flops scan flops in the netlist, $stitched on chains"
echo "scan shift: $flops scan flops on $chain_count chains, longest $longest"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Logic cells from the kit's Liberty. Registers and clock gates have no
# function there that Yosys reads, so they get small models of their own.
if [ ! -s "$work/logic_cells.v" ]; then
  libraries=$(ls "$library"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz)
  commands=""
  for file in $libraries; do
    commands="$commands read_liberty -ignore_redef $file;"
  done
  yosys -q -p "$commands write_verilog -noattr $work/logic_cells.v" > "$work/yosys.log" 2>&1 \
    || fail "Yosys could not read the Liberty files, see $work/yosys.log"
fi

: > "$work/register_cells.v"
for master in $(grep -oE '^\s*(SDFH|DFFHQN|ICG)\w+' "$design" | sort -u); do
  case "$master" in
    SDFH*)   model="srl_scan_flop u_model (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));"
             ports="input CLK, input D, input SE, input SI, output QN" ;;
    DFFHQN*) model="srl_plain_flop u_model (.CLK(CLK), .D(D), .QN(QN));"
             ports="input CLK, input D, output QN" ;;
    ICG*)    model="srl_gate u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
             ports="input CLK, input ENA, input SE, output GCLK" ;;
  esac
  printf 'module %s (%s);\n  %s\nendmodule\n\n' "$master" "$ports" "$model" >> "$work/register_cells.v"
done

# Taps, fillers and decaps have no pins to simulate
for master in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w+' "$design" | sort -u); do
  printf 'module %s ();\nendmodule\n\n' "$master" >> "$work/register_cells.v"
done

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.v" "$here/scan_shift_cells.v" "$work/register_cells.v" \
  "$work/logic_cells.v" "$design" > "$work/iverilog.log" 2>&1 \
  || fail "Icarus could not build the simulation, see $work/iverilog.log"

vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.hex" | tee "$work/scan_shift.log"
grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log"
