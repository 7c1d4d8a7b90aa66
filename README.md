# Scorpius-SRL

Scorpius-SRL (`srl`) is the speculative store redo log of one core of a
large-window out-of-order server processor. It sits between the load-store
unit and the L1 data cache, takes two retired stores a cycle into a
1,024-entry log held in 16 single-port SRAMs, answers two load searches a
cycle through a 2,048-bucket hash index in 4 two-port SRAMs, tracks 16
checkpoints, discards a whole speculative epoch on a rewind, and drains
committed stores to the L1D in order. It is one flat ASAP7 block at 900 MHz
with about 60,000 placed standard cells and 20 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout, run rtl2_3](runs/srl_place.png)

**Status: not signed off.** No routed database exists yet, so the layout,
decks, routed timing, power and IR checks of `signoff run` have not been
run. The RTL is not frozen. Open items stand in `signoff/pending`.

## Targets and results

The targets are the specification's (`signoff/srl.limits.toml`). Each
figure names the run that produced it; the runs are in `runs/runs.csv`.
Slack through the SRAMs rests on their abstract, typical-only models and is
an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load searches per cycle | >= 2 | 2.0 | bench workload run, commit 4eacc17 |
| Stores in / out per cycle, sustained | >= 1 | 1.0 / 1.0 | bench workload run, commit 4eacc17 |
| Burst stores per cycle, empty to full | >= 2 | 2.0 (random, sequential, one doubleword, one index RAM) | bench burst run, commit 4eacc17 |
| Load latency, each of 8 banks | <= 7 cycles | 7 | bench latency run, commit 4eacc17 |
| Setup slack, SS, func, 1,111 ps | >= 0 | +21.0 ps after detailed placement and placed repair, ideal clocks, no routing (estimate) | rtl2_3, commit 77851f7 |
| Setup slack, SS, shift, 10 ns | >= 0 | +4,318.4 ps after detailed placement | rtl2_3, commit 77851f7 |
| Hold slack, FF | >= 0 | not measured on a routed design | |
| SLVT share of cells | <= 25% | 8.3% after detailed placement | rtl2_3, commit 77851f7, `scripts/vt_mix.tcl` |
| Starting utilization | 52% | 51.7% (core 314.33 x 78.57 um) | flow-ci on commit 77851f7 RTL |
| Scan chain length | <= 500 flops | 19 chains of 402 or 403 (clk), 1 of 137 (aclk) | flow-ci on commit 77851f7 RTL |
| Static IR drop per rail | <= 2% | not measured | |
| RTL line and branch coverage | >= 90% | 99.6% / 99.3% | signoff coverage, commit 4eacc17 |
| Mutants caught, all / control | >= 85% / 70% | 80% / 100% (24 of 30, 20 of 20) | signoff mutants with bench cases 32 to 35 (pending) |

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
| `make signoff` | the whole flow to GDS and the full `signoff run` |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/views/` |

The project's own scripts measure only what `signoff` does not: the scan
shift through every chain (`scripts/scan_shift.sh`), the four-state reset
check (`scripts/xcheck_reset.sh`), the SLVT share (`scripts/vt_mix.tcl`),
utilization, pin sides, macro placement and chain lengths
(`scripts/check_floorplan.tcl`), clock insertion and port skew
(`scripts/clock_report.tcl`), and the worst path from each bank to the load
response (`scripts/bank_paths.tcl`). The scan shift, clock and bank path
scripts have not yet run on a routed database.

The block is flat, so flat timing across a hierarchy does not apply.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the rules at the ports
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the plan review and the faults found since
- `doc/model.rst`: the protocol models
- `runs/`: the run table and a record of each run that decided something
