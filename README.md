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

![Routed layout, run pad1](runs/srl_final.png)

**Status: not signed off.** The RTL is frozen at commit `3d704f6`, with the
outline of section 11.1 of the specification (die 358.560 x 92.880 um).
Run pad1 placed the frozen netlist with two sites of cell padding in
global placement and one in legalization (committed in `cc5f54e`), which
spread the crowded spine: detailed routing then ended all 17 iterations
with one violation in 2 h 42 min on 14 threads, where run full2 had 34,119
after three. A `signoff run` of pad1's routed database and GDS before the
ECO (both modes, every corner) gave `SIGNOFF FAIL` with 20 checks passed:
routing is down to one marker, and the deck's DRC and LVS are clean, but
setup (-311.7 ps at SS), hold (-72.7 ps at FF), slew and capacitance,
the clock tree's port skew and slew, the IR drop and the rtl comparison
miss. Each miss stands in `signoff/pending` with its figure from pad1,
which also lists the record check (`runs/signoff.csv` still holds run
full2's recorded figures). `make signoff` runs the ECO on the routed
layout (`make flow-eco`) and signs off its variant `base_eco`; on pad1
the ECO's 4,491 hold buffers made its detailed route a whole new route,
which was stopped, so no sign-off of the ECO exists yet.

Since commit `9f7568e` the flow repairs slew, setup and hold on the global
routes, before detailed routing, so that the ECO stays small. Run grt1
(pad1's tree, that commit's global-route stage) brought setup on the
global routes to -31.8 ps but added 8,566 hold buffers with a 20 ps
margin, and its incremental route after them had not ended after 94
minutes, so it was stopped (`runs/grt1.rst`). Every scan input that
missed hold on pad1's global routes joined registers on different clock
leaves, so since commit `b45dcba` the tree stage orders each chain by
clock leaf: on pad1's placement (run reo1) that cut the tree stage's hold
buffers from 6,226 to 3,455 with the margin met, and the scan shift
passed through all 20 chains. Readings of pad1's layout also found why
two other misses stand: the clock tree's leaf nets are routed on M2 and
M3 while the tree is built on M5's resistance, and the grid's drop sits
on the M5 to M8 straps. Since `9566a90` the grid has M7 straps
every 5.4 um and M8 straps every 10.8 um (its drop read 1.35 % on VDD and
1.59 % on VSS on run grid1's tree-stage database, an estimate), and since
`b611c7a` the leaf nets are routed at twice the width on M2 and M3 (on
run grid2's global routes the worst clock-pin slew at SS fell from 155.2
to 107.5 ps, still over the limit). No layout after these changes has
been routed in detail yet. The flow's own repair on global routes ends
with an incremental route that did not end after its hold repair (runs
grt1 and grid3), so since `7ebd523` the repair is the project's own hook
(`flow/global_route_repair.tcl`), which routes the whole block again
after it. A repair holds only on the routes it was made on, so since
`f7c1aac` the hook runs two rounds of repair and new route, with a hold
margin of 10 ps, the clock leaf rule kept and M4 and M6 adjusted to 0.10
for the new routes (`d9ba8ad`). On run grid5r2 (from grid3's tree, in
two sessions) the first repair took setup on the global routes from
-273.2 to -39.7 ps and hold from -53.8 to -5.3 ps; the route after it
read -106.1 and -30.6 ps; the second repair (394 cells) met both, and
the last route read setup -27.3 ps, hold -19.5 ps and a worst clock-pin
slew of 106.5 ps at SS, without overflow (`runs/grt1.rst`, section 14).
Its detailed route on 14 threads ended iteration 0 with 107,738
violations after 78 minutes, against pad1's 49,619 after 28, and could
not end within the session, so it was stopped (section 15). The wide
clock leaves are split by the ECO (`flow/clock_split.tcl`, since
`9dbff43` and `d66616b`): the tree builder left leaves of a few
registers spread over up to 120 um under the clock gates. Pad1's stages 3 to 5 ran in a worktree of
`f8cc877` with the padding on make's command line, from full2's synthesis
and floorplan (the same inputs); the figures below come from pad1 unless
the table names another run (`runs/pad1.rst`).

## Targets and results

The targets are the specification's (`signoff/srl.limits.toml`). Each
figure names the run that produced it, from `runs/runs.csv`. Slack through
the SRAMs rests on their abstract, typical-only models and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load searches per cycle | >= 2 | 2.0 | signoff bench, RTL `3d704f6` |
| Stores in / out per cycle, sustained | >= 1 | 1.0 / 1.0 | signoff bench, RTL `3d704f6` |
| Burst stores per cycle, empty to full | >= 2 | 2.0 (random, sequential, one doubleword, one index RAM) | signoff bench, RTL `3d704f6` |
| Load latency, each of 8 banks | <= 7 cycles | 7 on the RTL; the latency test passes on the synthesized and the routed netlist | signoff bench and gatesim, pad1 |
| Setup slack, SS, func, 1,111 ps | >= 0 | -311.7 ps on the routed layout before the ECO (estimate through the RAMs) | pad1 |
| Hold slack, func | >= 0 | -72.7 ps at FF, -39.1 ps at SS, before the ECO | pad1 |
| Setup slack, SS, shift, 10 ns | >= 0 | +4,088.5 ps | pad1 |
| SLVT share of cells | <= 25% | 6.4% on the routed layout | pad1 |
| Starting utilization | 52% | 34.8% (missed, pending) | route2 |
| Scan chain length | <= 500 flops | 19 chains of 402 or 403 (clk), 1 of 137 (aclk) | pad1 |
| Scan shift through every chain | all 20 | 20 of 20 on the routed netlist | pad1 |
| Global routing overflow | 0 before detailed routing | 0 after 30 iterations, with the repair on global routes skipped | pad1 |
| Detailed routing violations | 0 | 1 after 17 iterations (router); 0 deck markers in the windows drawn | pad1 |
| Static IR drop per rail | <= 2% | 3.79% VDD, 3.61% VSS (missed, pending; estimate) | pad1 |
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
| `make signoff` | the whole flow to GDS, the ECO on the routed layout, the full `signoff run` of the ECO's variant `base_eco`, and the project's own checks of that layout |
| `make signoff-record` | the same sign-off run, writing `runs/signoff.csv` |
| `make flow-eco` | the ECO as a stage of its own: aclk's delay, slew, setup and hold repair of the routed layout on the flow's extraction, and the incremental route, into the variant `base_eco` |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/views/` |

The project's own scripts measure only what `signoff` does not: the scan
shift through every chain (`scripts/scan_shift.sh`), the four-state reset
check (`scripts/xcheck_reset.sh`), the SLVT share (`scripts/vt_mix.tcl`),
utilization against the planned 52%, pin sides, macro placement and chain
lengths (`scripts/check_floorplan.tcl`), clock insertion and port skew
(`scripts/clock_report.tcl`), and the worst path from each bank to the load
response (`scripts/bank_paths.tcl`). Each has a selftest, a bad input
that must fail (`make routed-checks` runs them). A miss that stands in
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
