# Scorpius-SRL

Scorpius-SRL (`srl`) is the speculative store redo log of one core of a
large-window out-of-order server processor. It sits between the load-store
unit and the L1 data cache, takes two retired stores a cycle into a
1,024-entry log held in 16 single-port SRAMs, answers two load searches a
cycle through a 2,048-bucket hash index in 4 two-port SRAMs, tracks 16
checkpoints, discards a whole speculative epoch on a rewind, and drains
committed stores to the L1D in order. It is one flat ASAP7 block at 900 MHz
with about 55,000 standard cells before the clock tree and 20 SRAM macros,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout, run full2](runs/srl_final.png)

**Status: not signed off.** The RTL is frozen at commit `3d704f6`, with the
outline of section 11.1 of the specification (die 358.560 x 92.880 um).
Run full2, `make signoff` from a clean checkout of `2bf6cc1` (updated to
`861d5fd` while it ran, in the routed reports and sign-off's time-outs
only), reached a routed database, the GDS and a full `signoff run` in both
modes at every corner. Its detailed routing was cut to two iterations as a
study (`DETAILED_ROUTE_END_ITERATION=1` on make's command line), since the
committed 17 iterations did not end within a working session: iterations 0
to 2 alone took 90 minutes and left 34,119 violations. The verdict was
`SIGNOFF FAIL`: 21 checks passed (among them the bench and the gate
simulation of the routed netlist, coverage, mutants, equivalence, structure,
constraints, exceptions and goals), and routing, drc, lvs, slack, clocks,
electrical and ir failed. Each miss stands in `signoff/pending` with its
figure, from run full2. The ECO on the routed layout (`make flow-eco`),
which repairs the slew misses that the skipped repair on global routes
leaves, has not run yet. The figures below come from commit `2bf6cc1` and
run full2 unless the table names another run (`runs/full2.rst`).

## Targets and results

The targets are the specification's (`signoff/srl.limits.toml`). Each
figure names the run that produced it, from `runs/runs.csv`. Slack through
the SRAMs rests on their abstract, typical-only models and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load searches per cycle | >= 2 | 2.0 | signoff bench, RTL `3d704f6` |
| Stores in / out per cycle, sustained | >= 1 | 1.0 / 1.0 | signoff bench, RTL `3d704f6` |
| Burst stores per cycle, empty to full | >= 2 | 2.0 (random, sequential, one doubleword, one index RAM) | signoff bench, RTL `3d704f6` |
| Load latency, each of 8 banks | <= 7 cycles | 7 on the RTL; the latency test passes on the synthesized and the routed netlist | signoff bench and gatesim, full2 |
| Setup slack, SS, func, 1,111 ps | >= 0 | -491.8 ps on the routed layout, two routing iterations, no ECO (estimate through the RAMs) | full2 |
| Hold slack, func | >= 0 | -81.6 ps at FF, -58.9 ps at SS | full2 |
| Setup slack, SS, shift, 10 ns | >= 0 | +4,202.0 ps | full2 |
| SLVT share of cells | <= 25% | 7.8% after the clock tree | route1 |
| Starting utilization | 52% | 34.8% (missed, pending) | route2 |
| Scan chain length | <= 500 flops | 19 chains of 402 or 403 (clk), 1 of 137 (aclk) | full2 |
| Scan shift through every chain | all 20 | 20 of 20 on the routed netlist | full2 |
| Global routing overflow | 0 before detailed routing | 0 after 30 iterations, with the repair on global routes skipped | full1, full2 |
| Static IR drop per rail | <= 2% | 3.84% VDD, 3.65% VSS (missed, pending; estimate) | full2 |
| RTL line and branch coverage | >= 90% | 99.6% / 99.3% | signoff coverage, RTL `3d704f6` |
| Mutants caught, all / control | >= 85% / 70% | 86.7% / 100% (26 of 30, 20 of 20) | signoff mutants, RTL `3d704f6` |

## Tools

The project needs these tools on PATH: `signoff` (the machine's sign-off
command, which judges every check and whose verdict alone signs the design
off), OpenROAD-flow-scripts in `$FLOW_HOME`, `openroad`, `yosys` (with
`read_slang`), `verilator`, `iverilog`, `klayout`, `tclsh` and `python3`.
`make model` also needs Debian's `rumur`, which it installs.
`scripts/install_deps.sh` checks the tools.

## Use

The test command, which CI runs:

    make check

The targets are listed in the following table.

| Target | What it does |
|---|---|
| `make check` | sign-off's lock, design, bench, coverage and mutants checks, the four-state reset check, and the flow through global placement with the floorplan and scan check and `signoff run --early` |
| `make bench`, `make bench-window` | the testbench on the RTL, and the burst and workload runs at 8 and 24 window entries |
| `make model` | the Murphi models of the ordering and replay rules |
| `make signoff` | the whole flow to GDS, the full `signoff run`, and the project's own checks of the routed layout |
| `make signoff-record` | the same sign-off run, writing `runs/signoff.csv` |
| `make flow-eco` | timing repair of the routed layout on sign-off's parasitics, as a stage of its own |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/views/` |

The project's own scripts measure only what `signoff` does not: the scan
shift through every chain (`scripts/scan_shift.sh`), the four-state reset
check (`scripts/xcheck_reset.sh`), the SLVT share (`scripts/vt_mix.tcl`),
utilization against the planned 52%, pin sides, macro placement and chain
lengths (`scripts/check_floorplan.tcl`), clock insertion and port skew
(`scripts/clock_report.tcl`), and the worst path from each bank to the load
response (`scripts/bank_paths.tcl`). A miss that stands in
`signoff/pending` under its own key is reported by them as MISS, not
failed.

The block is flat, so flat timing across a hierarchy does not apply.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the RTL freeze
- `doc/interface.rst`: ports, registers and the rules at the ports
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the plan review and the faults found since
- `doc/model.rst`: the protocol models
- `runs/`: the run table and a record of each run that decided something
