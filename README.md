# Cuatrix-IQ

Cuatrix-IQ is the dataflow-prescheduled issue queue of one core of a server
processor. Rename hands it up to six 128-bit micro-ops a cycle; each op is
written into the row of a 64-row timed array that matches the cycle in which
its sources are expected, from a ready-time table and a load-latency
predictor. Only the two head rows, held in flops, see wakeup and selection,
and up to six ops a cycle leave on six issue ports. The block is laid out
flat on ASAP7 at 1.05 GHz with `SLOTS` = 6 slots a row, so 12 array macros
(`fakeregfile_64x64`) and 8 predictor macros (`fakeram7_256x32`).

![Routed layout](doc/layout.png)

**Not signed off.** The one whole sign-off run so far (on r03, see
`runs/s01-first-signoff.rst`) fails slack, electrical, ir, structure, rtl and
crossings; what is open is listed in `signoff/pending` and below.

## RTL freeze

The RTL is frozen from commit 8294eda (see the plan, section RTL freeze).
A later RTL change needs a reason from a report, a review or a failing test.
The outline, a 260.172 x 132.03 um die, is frozen with it.

## Targets and results

Figures of commit 95327af. Layout figures are from run r05 (the final RTL,
routed clean) by the flow's own checks; the sign-off command's figures are
from its whole run on r03, the layout of the RTL just before the last change
to the APB block (see `runs/`). Figures that rest on the macros' typical-only
Liberty are estimates.

| Target | Required | Measured | Status |
|---|---|---|---|
| Clock `clk` at SS 0.63 V 100 C | 952 ps, 30 ps setup uncertainty, 5% OCV | setup WNS -17.2 ps (r05, flow check); -102 ps by sign-off on r03, on the predictor's port-to-macro address | open |
| Hold | 8 ps uncertainty, every corner and mode | -135.6 ps SS, -60.2 ps FF (r05, flow check); -11 ps FF, -3 ps TT by sign-off on r03 | open |
| Throughput on independent ops | 6 dispatched and 6 issued a cycle | 6.000 and 6.000 (workload run) | met |
| Dispatch to issue, independent op, idle queue | 8 cycles | 8 cycles for all 18,600 ops of the workload | met |
| Clock insertion delay | at most 380 ps | 417 ps SS, 283 TT, 208 FF (r05) | open |
| Clock skew | at most 60 ps | 217 ps SS, 138 TT, 94 FF (r05) | open |
| SLVT share | at most 32% of instances | 10.3% (r05) | met |
| Routing | M2 to M7 signals, 0 violations | 0 router violations, 0 unrouted (r05) | met |
| Static IR drop | 3% per rail | 4.59% VDD, 4.80% VSS by sign-off on r03 | open |
| Outline | about 2:1, 56% starting utilization | 260 x 132 um die, 56% at the floorplan | met |
| Pin sides | as specified | floorplan check: 0 misses | met |
| Size | about 80,000 instances, below 110,000 synthesized cells | 97,081 synthesized cells, SLOTS = 6 | met |
| Coverage | 90% lines and branches | passes (sign-off, r03 run) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 23 of 30; control logic passes (CI run of 959391e) | open |
| Equivalence, layout to synthesis | proved | passes (sign-off, r03) | met |

What is open is listed with its figure in `signoff/pending`. The next fixes,
in the order of what they gain: balance the clock tree's gated branches and
split its heavy leaves (skew, insertion, clock-pin slew, and most of the
hold misses that follow from skew); hold repair at both corners after the
tree; better bench cases for the surviving mutants; the IR drop with the
sign-off command's feed points; then the late kit-update ECO.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cuatrix_iq` |
| `models/` | Behavioural models of the two macros, with the LEF's pins |
| `tb/`, `model/` | Self-checking testbench and the reference model it checks against |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's SDC |
| `flow/` | Flow settings and Tcl hooks: floorplan, pins, macros, grid, scan, clock tree, routing |
| `tools/` | Everything that names the synthesis and layout tools, with their versions (`tools/README.rst`) |
| `eco/` | The late kit update |
| `signoff/` | Sign-off configuration, locked limits and `pending` |
| `doc/` | Plan (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `runs/` | Table of the runs and a record of each run that decided something |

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
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/cuatrix_iq.toml` and the own checks |
| `make checks` | Own checks: equivalence, scan shift through every chain, Vt mix, banned cells |
| `make clock-report` | Insertion delay, skew and clock-pin slew of the layout at every corner and mode |

`build/` holds every result and is never committed.
