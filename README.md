# Scorpius-SRL

Scorpius-SRL (`srl`) is the speculative store redo log of one core of a
large-window out-of-order server processor. It sits between the load-store
unit and the L1 data cache, takes two retired stores a cycle into a
1,024-entry log held in 16 single-port SRAMs, answers two load searches a
cycle through a 2,048-bucket hash index in 4 two-port SRAMs, tracks 16
checkpoints, discards a whole speculative epoch on a rewind, and drains
committed stores to the L1D in order. It is one flat ASAP7 block at 900 MHz
with about 50,000 standard cells and 20 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout](runs/srl_place.png)

**Status: not signed off.** The figures below are the latest measured ones,
each with the run that produced it. Open items stand in `signoff/pending`.

## Targets and results

The targets are the specification's (`signoff/srl.limits.toml`). Figures
through the SRAMs rest on the abstract SRAM models and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Load searches per cycle | >= 2 | 2.0 | bench, workload run |
| Stores in / out per cycle, sustained | >= 1 | 1.0 / 1.0 | bench, workload run |
| Burst stores per cycle, empty to full | >= 2 | 2.0 | bench, burst run |
| Load latency, each bank | <= 7 cycles | 7 | bench, latency run |
| Setup slack, SS, func | >= 0 | see runs/runs.csv | placed runs, estimate |
| Hold slack, FF | >= 0 | not yet measured on a routed design | |
| SLVT share of cells | <= 25% | see runs/runs.csv | placed runs |
| Static IR drop per rail | <= 2% | not yet measured | |
| Scan chain length | <= 500 flops | see runs/runs.csv | placed runs |

## Tools

The project needs these tools on PATH: `signoff` (the machine's sign-off
command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME`,
`openroad`, `yosys` (with `read_slang`), `verilator`, `iverilog`, `klayout`
and `python3`. `make model` also needs Debian's `rumur`.
`scripts/install_deps.sh` checks them and installs the Debian packages.

## Use

The test command, which CI runs:

    make check

| Target | What it does |
|---|---|
| `make check` | sign-off's function checks (lock, design, bench, coverage, mutants), the four-state reset check, and the flow through global placement with the floorplan check and `signoff run --early` |
| `make bench`, `make bench-window` | the testbench on the RTL, and at 8 and 24 window entries |
| `make model` | the Murphi models of the ordering and replay rules |
| `make signoff` | the whole flow to GDS and the full `signoff run` |

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the rules at the ports
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the plan review
- `doc/model.rst`: the protocol models
- `runs/`: the run table and a record of each run that decided something

The block is flat, so flat timing across a hierarchy does not apply.
