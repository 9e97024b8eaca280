# Cuatrix-IQ

Cuatrix-IQ is the dataflow-prescheduled issue queue of one core of a server
processor. Rename hands it up to six 128-bit micro-ops a cycle; each op is
written into the row of a 64-row timed array that matches the cycle in which
its sources are expected, from a ready-time table and a load-latency
predictor. Only the two head rows, held in flops, see wakeup and selection,
and up to six ops a cycle leave on six issue ports. The block is laid out
flat on ASAP7 at 1.05 GHz with `SLOTS` = 6 slots a row, so 12 array macros
(`fakeregfile_64x64`) and 8 predictor macros (`fakeram7_256x32`).

![Placed cells, macros and pins of the routed layout of s04](doc/layout.png)

**Not signed off.** The whole sign-off run s04 (commit 1ad51c2, from a clean
checkout by `make signoff`, see `runs/s04-setup-classes-and-grid-pads.rst`)
ended in SIGNOFF FAIL (21 passed). Setup at SS misses by 17.2 ps (s03:
21.2 ps), from the dispatch valid bits to the predictor banks. M7.W.3 is
gone, and the DRC check failed only on its stale pending row. The crossings
check missed the reset inputs in shift mode, for which the configuration
now has an entry (a crossings-only run on the s04 layout passes). The
checks clocks, sdc, constrained and exceptions ended in an error: their
timing session at SS had not finished within the command's 60 minutes, on
a machine shared with other layout runs (in s03 they passed). The
kit-update ECO stage runs (`make eco`, run e01), but its sign-off has not
run. Every open item stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen from commit 8294eda (see the plan, section RTL freeze).
A later RTL change needs a reason from a report, a review or a failing test.
The outline, a 260.172 x 132.03 um die, is frozen with it.

## Targets and results

Figures of the run s04 (commit 1ad51c2): the sign-off command's, and those
of the own checks where it measures nothing. Figures that rest on the
macros' typical-only Liberty are estimates.

| Target | Required | Measured in s04 | Status |
|---|---|---|---|
| Setup, `clk` at SS 0.63 V 100 C | 952 ps, 30 ps setup uncertainty, 5% OCV | -17.2 ps (47 endpoints); +131.8 ps TT, +210.8 ps FF; shift mode +5.0 ns | open |
| Setup margin for the kit-update ECO | about 5% (48 ps) at SS | -17.2 ps | open |
| Hold | 8 ps uncertainty, every corner and mode | +14.1 ps SS, +9.6 ps TT, +1.0 ps FF, in both modes | met |
| Throughput on independent ops | 6 dispatched and 6 issued a cycle | 6.0 and 6.0 (workload run) | met |
| Dispatch to issue, independent op, idle queue | 8 cycles | 8 cycles (bench) | met |
| Clock insertion delay (own clock report) | at most 380 ps | 343.5 ps SS, 280.1 TT, 247.3 FF | met |
| Clock skew (own clock report) | at most 60 ps | 42.5 ps SS, 40.7 TT, 41.8 FF | met |
| Clock-pin slew (own clock report) | at most 60 ps at TT | 40.4 ps TT (43.8 SS) | met |
| SLVT share | at most 32% of instances | 12.61% | met |
| Routing | M2 to M7 signals, 0 violations | 0 router violations, routing check passes (global-route overflow 21,187 tracks) | met |
| DRC | no class beyond a stock block's | no marker beyond the stock classes; M7.W.3 gone (0, s03: 549) | met |
| Static IR drop | 3% per rail | 2.14% VDD, 1.92% VSS | met |
| Outline | about 2:1 | 260.172 x 132.03 um die, 64.5% utilization of the placed design | met |
| Pin sides and layers | as specified | floorplan check: 0 misses | met |
| Size | below 110,000 synthesized cells. The early estimate of about 80,000 instances was corrected by trial synthesis. | 102,977 synthesized cells in s04 (102,957 and 128,583 placed in s03) at `SLOTS` = 6, the bottom of its range, with 20 macros where the planned 12 slots would have 32. Trial synthesis of the first full RTL (runs p01 to p06) gave about 5,300 cells and 390 flops a slot from 6 to 8 slots, and 3,700 cells a slot from 8 to 12, each slot with two array macros. About 62,000 cells do not scale with `SLOTS`, most of them in the ready-time table's 12 read ports (26,000) and ROW (13,000). | limit met, estimate corrected |
| Coverage | 90% lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 | met |
| Equivalence and RTL match | proved | equiv and rtl pass; own proof RTL to final netlist passes | met |
| Scan | 16 chains shift | all 10,332 flops shift through their chains | met |

The design is flat, built in one level, so flat timing across a hierarchy
does not apply. The next fixes, in the order of what they gain: the six
dispatch valid bits beside the predictor fields on the north edge (they
start the worst paths of s04), the head's scoreboard compares and ROW's
stamps, then the ECO's setup at the scaled capacitance and its sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cuatrix_iq` |
| `models/` | Behavioural models of the two macros, with the LEF's pins |
| `tb/`, `model/` | Self-checking testbench and the reference model it checks against |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's SDC |
| `flow/` | Flow settings and Tcl hooks: floorplan, pins, macros, grid, scan, clock tree, routing |
| `tools/` | Everything that names the synthesis and layout tools, with their versions (`tools/README.rst`) |
| `eco/` | The late kit update and the ECO on the frozen routed database (`make eco`, `eco.mk`) |
| `tests/cases/` | Faulty inputs that the own checks' self-tests are run on |
| `signoff/` | Sign-off configuration, locked limits and `pending` |
| `doc/` | Plan (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `runs/` | Table of the runs, a record of each run that decided something, and `signoff.csv`, the main figures that `signoff run --record` writes |

## Use

The tools the project needs are the installed OpenROAD-flow-scripts with the
ASAP7 platform, the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, Verilator, and the machine's `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The test command (CI): lock, design, bench, coverage and mutants by `signoff`, the flow at full size through detailed routing with its checks, the floorplan check, `signoff --early` on the placed design, and equivalence of the last netlist with the RTL |
| `scripts/bench.sh` | The bench runs in Verilator, as sign-off runs them |
| `make gds` | Synthesis to GDS in `build/flow/` |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/cuatrix_iq.toml` and the own checks, then the ECO (`make eco`), its sign-off and its own checks |
| `make checks` | Own checks: equivalence, scan shift through every chain, the four-state check after reset, Vt mix, banned cells |
| `make selftest selftest-clock-report selftest-floorplan` | Each own check run on a copy of the build with one fault put in, where it must fail |
| `make clock-report` | Insertion delay, skew and clock-pin slew of the layout at every corner and mode |
| `make handoff` | Views of the base and ECO releases for chip integration in `build/handoff/`, described in `doc/integration.rst` |

`build/` holds every result and is never committed.
