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

![Routed layout of run att13 at 52%; white crosses mark the detailed route's remaining violations](runs/srl_route_att13.png)

**Status: not signed off.** The RTL is that of commit `f88a27a`, which
clears the retire port register during a core reset and gives both seed
hand-over numbers a reset value (review rows 42 and 43). The flow builds
the specification's 4:1 outline at 52% starting utilization, and no
layout of it has yet passed routing, DRC and LVS.

The flow's defaults bar the AND-OR cells of six inputs or more in
synthesis and put keep-out cells on 25% of each row over the middle of the
spine during global placement (run w2's settings, commit `46ca05f`).
`make signoff THREADS=14` in a fresh clone of that commit (run clean42,
`runs/clean42.rst`) sized the die at 316.440 x 82.350 um (26,058.8 um2,
51.7% utilization), ended every global route without overflow and the
detailed route with 1,817 violations after the flow's 11 iterations
(att13: 2,894). 1,415 of them stand at the spine's north-east corner (x
200 to 240 um, y 60 to 80 um), where the cells pushed out of the keep-out
box meet the nets between the spine, the east banks and the north pins,
and 119 at spot A. The run was stopped in the ECO that follows the route,
so it has no sign-off verdict.

The last sign-off of a 52% layout is that of run clean4, `make signoff
THREADS=14` in a fresh clone of `feecfcb`, the flow before those two
settings (`runs/clean4.rst`), on a die of 315.360 x 82.080 um (25,885
um2). Its verdict was `SIGNOFF OPEN`: 21 checks
passed, and routing (2,885 violations, 2,669 of the router's 2,894 at spot
A between log bank 3 and index RAM 0), DRC (138 deck markers), LVS (99
shorts), slack (setup -46.2 ps at SS on 3 endpoints, hold -37.5 ps at FF
on 459, into the log RAMs' write data), clocks, electrical, rebuilt and
record are open under their rows in `signoff/pending`.

The last layout that passed routing, DRC and LVS is run clean3's, of RTL
`3d704f6` from before the reset mend, at a 34.8% outline (die 358.560 x
92.880 um, 33,303.1 um2), built by `make signoff THREADS=14` in a fresh
clone of `43abfc4` (`runs/clean3.rst`). Its verdict was `SIGNOFF OPEN`: 26
checks passed and none failed. The committed views and `runs/signoff.csv`
are clean3's (pending rows `srl:rebuilt` and `srl:record`), so both reset
faults are in them: a store accepted in cycle f+3 of a one-cycle core
reset survives the reset, and the seed hand-over numbers have no reset
value.

What was tried at 52%, and what each run measured, is in
`runs/outline52.rst` and section 11.4 of the specification. Every run is
in `runs/runs.csv`. The flow gives the 96 flip-flops of the two widened
memories of each window side their RTL names (`scripts/register_names.py`,
review row 44), so sign-off's rtl check passes on these layouts. The layout
figures in the table below are clean3's where no other run is named.

## Targets and results

The targets are the specification's (`signoff/srl.limits.toml`). Each
figure names the run that produced it, from `runs/runs.csv`. Slack through
the SRAMs rests on their abstract, typical-only models and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load searches per cycle | >= 2 | 2.0 on the RTL; 2.000 on the routed netlist | signoff bench, RTL `5a9d009`, `3d704f6` and `f88a27a`; signoff gatesim, clean3 (`runs/exit_clean3.txt`) |
| Stores in / out per cycle, sustained | >= 1 | 1.0 / 1.0 on the RTL; 1.000 / 1.000 on the routed netlist | signoff bench, RTL `5a9d009`, `3d704f6` and `f88a27a`; signoff gatesim, clean3 |
| Burst stores per cycle, empty to full | >= 2 | 2.0 (random, sequential, one doubleword, one index RAM) on the RTL and the routed netlist | signoff bench, RTL `5a9d009`, `3d704f6` and `f88a27a`; signoff gatesim, clean3 |
| Load latency, each of 8 banks | <= 7 cycles | 7 on the RTL and on the routed netlist | signoff bench, RTL `5a9d009`, `3d704f6` and `f88a27a`; signoff gatesim, clean3 |
| Worst path from a bank to the load response | >= 0 | setup +143.4 ps at SS, hold +13.2 ps at FF (read stage an estimate) | clean3 (`make bank-paths`, integration notes section 7) |
| Setup slack, SS, func, 1,111 ps | >= 0 | -113.7 ps after the ECO and the route fix, 173 endpoints, TNS -3,213 ps (estimate through the RAMs); +162.0 ps at TT; -178.7 ps before the ECO (clean1); on the 52% layout of RTL `f88a27a`, -46.2 ps on 3 endpoints (TNS -78 ps), with 2,885 routing violations left | clean3; att13_vt (`runs/outline52.rst`, section 16) |
| Hold slack, func and shift | >= 0 | -10.4 ps at FF (21 endpoints), -1.3 ps at TT (1), +6.8 ps at SS; on the 52% layout of RTL `f88a27a`, -37.5 ps at FF (459 endpoints), -26.9 ps at TT, -29.1 ps at SS | clean3; att13_vt |
| Setup slack, SS, shift, 10 ns | >= 0 | +4,284.1 ps | clean3 |
| SLVT share of cells | <= 25% | 9.3% on the final layout; 13.0% after the swaps (the ECO's own count) | clean3; att13_vt |
| Starting utilization | 52% | 51.7% (within the check's 1 point), routed with 1,817 violations left; 34.8% on clean3 | clean42 (`runs/clean42.rst`); clean3 |
| Die area | <= 26,500 um2 | 26,058.8 um2 (316.440 x 82.350 um, the floorplan's log); 25,885 um2 (signoff goals) on clean4; 33,303.1 um2 on clean3 | clean42; clean4; clean3 |
| Scan chain length | <= 500 flops | 19 chains of 402 or 403 (clk), 1 of 137 (aclk) | clean3 |
| Scan shift through every chain | all 20 | 20 of 20 on the final routed netlist | clean3 |
| Global routing overflow | 0 before detailed routing | 0 after each of the three routes (first route and two rounds of repair and new route) | clean1, clean3 |
| Detailed routing violations | 0 | 0 after the flow's 17 iterations; 32 after the ECO's 17; 0 after the route fix's 9, where sign-off's routing, LVS trace and DRC (72 of 360 windows) pass | clean3 |
| Static IR drop per rail | <= 2% | 1.63% on the worse rail (estimate) | clean3 |
| RTL line and branch coverage | >= 90% | 99.63% / 99.35% | signoff coverage, RTL `5a9d009` and `f88a27a` |
| Mutants caught, all / control | >= 85% / 70% | 93.3% / 95% (28 of 30, 19 of 20) | signoff mutants, RTL `5a9d009` and `f88a27a` |
| Liberty model against the block's own timing at the ports | within 22.2 ps | setup -6.5 to -7.6 ps, hold +6.8 to +8.0 ps, clock to output -12.7 to -18.1 ps at SS, TT and FF | clean3's views (`make views-check`) |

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
| `make bench`, `make bench-window` | the testbench on the RTL, and the burst and workload runs and the one-cycle core reset cases (`+test=reset_store`) at 8 and 24 window entries |
| `make model` | the Murphi models of the ordering and replay rules |
| `make signoff` | the whole flow to GDS, the ECO on the routed layout (threshold voltage swaps by default), the views, the full `signoff run` of the ECO's variant `base_eco`, and the project's own checks of that layout |
| `make signoff-record` | the same sign-off run, writing `runs/signoff.csv` |
| `make flow-eco` | the ECO as stages of their own, into the variant `base_eco`. By default (`ECO_REPAIR=vt`) it repairs setup by threshold voltage swaps alone on the routed parasitics (the flow's extraction, or sign-off's with `ECO_SPEF_DIR`), which change no wire (`flow/eco_vt.tcl`). `ECO_REPAIR=full` instead adds aclk's delay, slew repair, buffers on long nets and beside each driver still over 280 ps (`flow/eco_slew.tcl`), a setup repair of every failing endpoint and hold repair on the kit's hold cells, two sites of padding where the routed layout's detailed route left its violations (`flow/eco_spread.tcl`), and a new global and detailed route (`flow/eco.tcl`; `SRL_ECO_ROUTE=incremental` routes only the changed nets, which has not converged, `runs/eco_incremental.rst`). Then the route fix routes the nets of the violations left again when there are at most 500 (`ECO_ROUTE_FIX_LIMIT`), after destroying their wires, or with every wire kept (`ECO_ROUTE_FIX_RIPUP=none`), the nets of the cell pins named in `ECO_ROUTE_FIX_PINS` (such as `SE`) routed again first and a try that stops on a pin without access point repeated with that pin's net routed again; it gives the widened memories' flip-flops their RTL names on a layout from before the flow did (`flow/register_names.tcl`), and fills (`flow/eco_route_fix.tcl`) |
| `make views` | the hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC of each mode, pin order) under `build/views/`; those read as text are committed in `views/` (`make views-commit`), and sign-off compares them with the ones built (`[[rebuilt]]`) |
| `make views-check` | each corner's Liberty model against the block's own timing of the routed layout at the ports, and the LEF's pins against their edges |
| `make crossing-report` | the signal nets across each floorplan cut against the horizontal tracks there, and the cell area of each region, on a placed database |
| `make bank-paths` | the worst setup (SS) and hold (FF) slack of each stage from each log bank to the load response, on the routed layout |
| `make exit-figures` | the latency, workload and burst figures of the routed netlist, from sign-off's gate-level runs |
| `make flow-grt` | the flow through the clock tree and global routing, where a floorplan is judged |

The project's own scripts measure only what `signoff` does not: the scan
shift through every chain (`scripts/scan_shift.sh`), the four-state reset
check (`scripts/xcheck_reset.sh`), the SLVT share (`scripts/vt_mix.tcl`),
utilization against the planned 52%, pin sides, macro placement and chain
lengths (`scripts/check_floorplan.tcl`), clock insertion and port skew
(`scripts/clock_report.tcl`), the worst path from each bank to the load
response (`scripts/bank_paths.tcl`), the crossing at each floorplan cut
(`scripts/crossing_report.tcl`), the Liberty model against the block's
timing and the pin order of each edge (`scripts/views_check.tcl`,
`scripts/pin_order.tcl`), and the exit figures read from sign-off's logs
(`scripts/exit_figures.sh`). Each has a selftest, a bad input that must
fail (`make routed-checks` and `make signoff` run them). A miss that stands in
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
