# Cuatrix-IQ

Cuatrix-IQ is the dataflow-prescheduled issue queue of one core of a server
processor. Rename hands it up to six 128-bit micro-ops a cycle; each op is
written into the row of a 64-row timed array that matches the cycle in which
its sources are expected, from a ready-time table and a load-latency
predictor. Only the two head rows, held in flops, see wakeup and selection,
and up to six ops a cycle leave on six issue ports. The block is laid out
flat on ASAP7 at 1.05 GHz with `SLOTS` = 6 slots a row, so 12 array macros
(`fakeregfile_64x64`) and 8 predictor macros (`fakeram7_256x32`).

![Placed cells, macros and pins of release 1.6's routed layout (run s12)](doc/layout.png)

**Release 1.6** is run s12, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`
of commit df47aae from a clean checkout (record `runs/s12-release-1.6.rst`).
Its RTL is release 1.5's with one change in RT: for two lanes up to four
apart, RT keeps the two in-group paths that no other path contains, and
ROW's compare of them with the predictor's answers is exact (commit
5d9d454). A chain through loads that the predictor answers differently is
now placed by its expected ready time, which the `chains` run checks
(`mixed_chains`, and `mixed_next_group` with a consumer in the next group;
both fail on release 1.5). The block went through a new layout, the
kit-update ECO on the new frozen database and sign-off of both levels at the
same limits.

The verdicts of s12:

- `cuatrix_iq`, the base design: SIGNOFF PASS, 28 checks passed and 6 not
  applicable, and every own check and self-test passes.
- `cuatrix_iq_eco`, the same routed database after the late kit update:
  SIGNOFF PASS, 29 checks passed, with +3.6 ps of setup at SS and +2.4 ps
  of hold at FF. As in s11, the floorplan check on the routed ECO DEF fails
  on utilization (72.0% against the check's 50 to 70%, `eco_floorplan` in
  `signoff/pending`), so `make signoff` ended with status 2; every other
  own check of the ECO passes.
- `make handoff-base` passes (`clk` 938.7 ps at SS). `make handoff-eco`
  fails its own check: the ECO's SS model states 952.4 ps for `clk`, 0.4
  ps above the limits' 952 ps (`handoff_eco_period` in `signoff/pending`).

What this release still misses, each listed in `signoff/pending` with its
attempts:

- The light-load rule of Cuatrix-IQ interface, Readiness and issue, for
  lanes 0 and 5 of a group joined by three or more in-group paths through
  loads that the predictor answers differently (`make bench-misses`, runs
  `mixed_chains_five`: lane 5 placed early, lanes 3 and 4 two cycles late,
  and `mixed_four_paths`: a consumer in the next group held behind lane 5),
  and for a reserve column that a lane moving to a spare column leaves to a
  bumped lane (run `two_reader_rows`, 24 cases at `SLOTS` = 6, and `make
  alloc-rule`: 385 ops in 216,886). The trials of this release, u1 to u6 on
  ROW and RT and a1 to a5 on the allocator, are in
  `runs/u1-u6-in-group-paths-and-allocator-rounds.rst`.
- The kit update's setup margin of 48 ps at SS on the predictor's bank
  reads: +10.6 ps in the base, 5.2 ps less than release 1.5, lost by the
  banks' clock tap in the new tree. Every other class of the base keeps
  48 ps or more (ROW +51.9 ps, against +38.2 ps in release 1.5).
- The floorplan check's 70% on the routed ECO DEF: 72.0% (72.2% in release
  1.5).
- The ECO release's SS timing model: `clk` 952.4 ps, above the 952 ps of the
  limits, on the same bank reads (release 1.5: 941.7 ps).

Two runs after release 1.6 were not released; main's RTL and flow are
release 1.6's:

- s13a (commit 9af2219, record `runs/s13a-four-chains-of-lanes-0-and-5.rst`)
  gave lanes 0 and 5 the four chains built from the two chains of each of
  lane 5's producers. Both four-path cases passed, but base setup at SS
  failed on the bank reads (-13.3 ps in a tree 30 ps later) and ROW read
  +21.8 ps; the repair is reverted.
- s13 (commit b7231e7, record `runs/s13-banks-through-a-delay-chain.rst`),
  release 1.6's RTL with the banks' clock taken through a chain of four
  buffers from the trunk: both levels at SIGNOFF PASS, base setup at SS
  +33.8 ps on the bank reads and ECO +28.5 ps, and both hand-off checks
  pass (ECO `clk` 932.7 ps at SS), but the clock report reads 64.5 ps of
  skew at SS (ECO 70.0 ps), over the 60 ps of the requirements, and ROW and
  the allocator fall to +42.7 and +46.6 ps.

Release 1.5 (run s11, commit c975709, record `runs/s11-release-1.5.rst`)
had release 1.4's RTL, layout and ECO database and a bench that catches two
more mutants; both levels passed sign-off. Release 1.4 (run s10, commit
ad90c6d, record `runs/s10-release-1.4.rst`) brought the in-group terms of
ROW and the spare-column allocator; its figures, which s11 repeats, are
kept below.

Release 1.3 is tag `release-1.3` (commit a306f38, run s09, record
`runs/s09-release-1.3.rst`), with release 1.2's RTL, layout and sign-off
figures and both levels at SIGNOFF PASS in `signoff run --release`.
Release 1.2 is tag `release-1.2` (commit 8044c80, run s08, record
`runs/s08-release-1.2.rst`), whose RTL, layout and sign-off figures release
1.3 repeats; its ECO's sign-off failed once on a crash of the RTL reader and
passed in a `--release` run. Release 1.1 is tag `release-1.1` (commit
a3101ad, run s07, record `runs/t12-s07-release-1.1.rst`): both levels at
SIGNOFF PASS and `signoff run --release` passed on each, with the ECO's
floorplan check at 70.8% utilization against its 70%. Release 1.0 is commit
9d3bb6e (run s06, record `runs/s06-release-1.0.rst`): both levels ended in
SIGNOFF OPEN on setup at SS (base -17.2 ps, ECO -79.6 ps, and 5 slew pins
in the ECO), and a plain `make signoff` of that commit ends in SIGNOFF FAIL
on `record`, since its `runs/signoff.csv` was committed after it. The
figures of 1.3, 1.1 and 1.0 are kept below.

## RTL freeze

Release 1.6's RTL is release 1.4's with RT's choice of in-group paths
(commit 5d9d454). Release 1.4's RTL is release 1.3's with the repairs of the
light-load rule: the in-group paths chosen in RT and summed in ROW (commit
145cfbf), the predictor's miss bits on the plain clock with the latency
selected in ROW (2a43c8e), and the spare-column allocator (109d53c). The RTL
of releases 1.1 to 1.3 is frozen from commit 25cc13e: the predictor's bank
grant, words and tags registered at the ports with the banks read on the
falling edge, the scoreboard set from predecoded tags, and one-hot producer
lanes in ROW (design review rows DR-20 to DR-27). Release 1.0's RTL was
frozen from commit 8294eda. The outline, a 260.172 x 132.03 um die, stays
frozen.

## Targets and results

Figures of release 1.6 are those of s12: the sign-off command's, and those of
the own checks where it measures nothing. Figures that rest on the macros'
typical-only Liberty are estimates.

| Target | Required | Base, s12 | ECO, s12 | Status |
|---|---|---|---|---|
| Setup, `clk` at SS 0.63 V 100 C | 952 ps, 30 ps setup uncertainty, 5% OCV | +10.6 ps, from a predictor bank's read data to `u_lpred.row_pred_miss`; +55.5 ps TT, +77.6 ps FF; shift mode +4.53 ns | +3.6 ps on the same path; +52.1 ps TT, +74.4 ps FF; shift mode +4.53 ns | met |
| Setup margin for the kit-update ECO | about 5% (48 ps) at SS | +10.6 ps on the bank reads; +51.9 ps or more on every other class (ROW's worst, to `u_rtt.write_stamp`) | +3.6 ps on the bank reads, +21.6 ps on ROW, +19.3 ps on the allocator after the ECO's repair | open (pending) |
| Hold | 8 ps uncertainty, every corner and mode | +9.2 ps SS, +6.9 ps TT, +2.1 ps FF, in both modes | +10.9 ps SS, +11.7 ps TT, +2.4 ps FF, in both modes | met |
| Throughput on independent ops | 6 dispatched and 6 issued a cycle | 6 and 6 (workload run) | same RTL; gate-level simulation of the ECO netlist passes | met |
| Dispatch to issue, independent op, idle queue | 8 cycles | 8 cycles (bench) | same RTL | met |
| Light-load rule of the interface | a consumer in its producer's group or the next appears exactly L cycles after it | the shared-row, deep-chain and mixed-chain cases pass (in the `latency` and `chains` runs); missed for lanes 0 and 5 joined by three or more in-group paths through loads that the predictor answers differently (`make bench-misses`, `mixed_chains_five`: lane 5 in d+48 against d+46; `mixed_four_paths`: the next group's consumer late behind lane 5) and for a reserve column that a lane moving to a spare column leaves to a bumped lane (`two_reader_rows`: 24 cases at `SLOTS` = 6; `make alloc-rule`: 385 ops in 216,886 at `SLOTS` = 6) | same RTL | open (pending) |
| Clock insertion delay (own clock report) | at most 380 ps | 332.1 ps SS, 270.1 TT, 237.7 FF | 341.0 ps SS, 277.6 TT, 244.5 FF | met |
| Clock skew (own clock report) | at most 60 ps | 47.5 ps SS, 46.5 TT, 46.5 FF | 50.9 ps SS, 49.9 TT, 49.8 FF | met |
| Clock-pin slew (own clock report) | at most 60 ps at TT | 28.5 ps TT (38.8 SS) | 28.7 ps TT (40.8 SS) | met |
| SLVT share | at most 32% of instances | 19.97% | 19.96% | met |
| Routing | M2 to M7 signals, 0 violations | 0 violations, routing check passes | 0 router markers; routing check passes | met |
| DRC and LVS | no class beyond a stock block's; LVS clean | drc and lvs pass | drc and lvs pass | met |
| Static IR drop | 3% per rail | 2.13% VDD, 1.91% VSS | 2.13% VDD, 1.92% VSS | met |
| Power on the workload, TT | estimate | 196.0 mW (142.7 mW in the macros) | 197.8 mW (142.9 mW in the macros) | estimate |
| Outline and utilization | about 2:1, 56% at the start | 260.172 x 132.03 um die; 66.3% of the core in the placed design, 71.8% routed | unchanged (frozen check); 72.0% routed, over the floorplan check's 70% | ECO open (pending) |
| Pin sides and layers | as specified | floorplan check: 0 misses | floorplan check on the routed ECO DEF: no other miss; die, 20 macros and 1,748 pins as in the frozen layout; frozen check of the sign-off command passes | met |
| Size | below 110,000 synthesized cells | 105,385 synthesized cells and 136,189 placed at `SLOTS` = 6, the bottom of its range, with 20 macros where the planned 12 slots would have 32 | same netlist with 8,774 changed instances (8,658 banned cells swapped, 115 resized, 1 added); 0 banned cells left (own check) | met |
| Coverage | 90% lines and branches | 99.7% and 98.9% (three allocator lines unreachable at `SLOTS` = 6; RT's fall-back for lanes 0 and 5 with more than two paths is reached only by `mixed_chains_five`, outside sign-off) | same RTL | met |
| Mutants | 85% of all, 70% of control | 28 of 30, 18 of 20; the four survivors, draws 2, 19, 94 and 99 as in release 1.5, are argued equivalent at the ports (`runs/s11-release-1.5.rst`), not proved | same RTL | met |
| Equivalence and RTL match | proved | equiv and rtl pass; own proof RTL to final netlist passes | equiv, rtl and frozen pass | met |
| Scan | 16 chains shift | all 10,935 flops shift through their chains, ordered by clock leaf | all 10,935 flops on their chains (floorplan check) | met |
| Hand-off timing models | minimum period within the `clk` period of the limits | `clk` 938.7 ps SS, 847.0 TT, 801.5 FF; `make handoff-base` passes | `clk` 952.4 ps SS, 853.3 TT, 807.1 FF; `make handoff-eco` fails on the SS model, whose session reads +0.8 ps of setup at SS where sign-off reads +3.6 ps | ECO open (pending) |
| Other sign-off checks | pass | crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, gatesim, bench, power, ir, drc, lvs, routing pass | crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, gatesim, bench, power, ir, drc, lvs, routing, frozen pass | met |

## Release 1.5 figures

Release 1.5 as run s11 gave these figures, which equal s10's, release 1.4's,
apart from the mutants.

| Target | Required | Base, s11 | ECO, s11 | Status |
|---|---|---|---|---|
| Setup, `clk` at SS 0.63 V 100 C | 952 ps, 30 ps setup uncertainty, 5% OCV | +15.8 ps, from a predictor bank's read data to `u_lpred.row_pred_miss`; +59.8 ps TT, +81.3 ps FF; shift mode +4.54 ns | +8.1 ps on the same path; +52.5 ps TT, +76.3 ps FF; shift mode +4.53 ns | met |
| Setup margin for the kit-update ECO | about 5% (48 ps) at SS | +15.8 ps on the bank reads; +38.2 ps on ROW's worst class (`u_lpred.row_pred_miss` to `u_rtt.write_stamp`) | the update cost the bank reads 7.7 ps and ROW 18.0 ps after the ECO's repair | open (pending) |
| Hold | 8 ps uncertainty, every corner and mode | +23.9 ps SS, +13.6 ps TT, +7.6 ps FF, in both modes | +25.4 ps SS, +16.2 ps TT, +8.0 ps FF, in both modes | met |
| Throughput on independent ops | 6 dispatched and 6 issued a cycle | 6 and 6 (workload run) | same RTL; gate-level simulation of the ECO netlist passes | met |
| Dispatch to issue, independent op, idle queue | 8 cycles | 8 cycles (bench) | same RTL | met |
| Light-load rule of the interface | a consumer in its producer's group or the next appears exactly L cycles after it | the shared-row and deep-chain cases pass (in the `latency` and `chains` runs); missed for two in-group paths through loads that the predictor answers differently (`make bench-misses`: lane 4 in cycle 612 against 621) and for a reserve column that a lane moving to a spare column leaves to a bumped lane (`make alloc-rule`, a random test of the allocator alone: 385 ops in 216,886 at `SLOTS` = 6, against 15,945 in 211,666 on release 1.3's allocator) | same RTL | open (pending) |
| Clock insertion delay (own clock report) | at most 380 ps | 342.0 ps SS, 274.7 TT, 240.4 FF | 350.9 ps SS, 281.9 TT, 246.9 FF | met |
| Clock skew (own clock report) | at most 60 ps | 47.4 ps SS, 41.5 TT, 40.8 FF | 49.2 ps SS, 42.9 TT, 41.7 FF | met |
| Clock-pin slew (own clock report) | at most 60 ps at TT | 29.5 ps TT (40.9 SS) | 31.1 ps TT (43.3 SS) | met |
| SLVT share | at most 32% of instances | 19.61% | 19.60% | met |
| Routing | M2 to M7 signals, 0 violations | 0 violations, routing check passes | routing check passes | met |
| DRC and LVS | no class beyond a stock block's; LVS clean | drc and lvs pass | drc and lvs pass | met |
| Static IR drop | 3% per rail | 2.13% VDD, 1.92% VSS | 2.13% VDD, 1.92% VSS | met |
| Power on the workload, TT | estimate | 195.4 mW (142.6 mW in the macros) | 197.3 mW (142.7 mW in the macros) | estimate |
| Outline and utilization | about 2:1, 56% at the start | 260.172 x 132.03 um die; 66.4% of the core in the placed design, 72.0% routed | unchanged (frozen check); 72.2% routed, over the floorplan check's 70% | ECO open (pending) |
| Pin sides and layers | as specified | floorplan check: 0 misses | floorplan check on the routed ECO DEF: no other miss; die, 20 macros and 1,748 pins as in the frozen layout; frozen check of the sign-off command passes | met |
| Size | below 110,000 synthesized cells | 104,770 synthesized cells and 136,957 placed at `SLOTS` = 6, the bottom of its range, with 20 macros where the planned 12 slots would have 32 | same netlist with 9,556 changed instances (9,188 banned cells swapped, 363 resized, 5 added); 0 banned cells left (own check) | met |
| Coverage | 90% lines and branches | 99.6% and 99.4% (three allocator lines unreachable at `SLOTS` = 6) | same RTL | met |
| Mutants | 85% of all, 70% of control | 28 of 30, 18 of 20; the four survivors are argued equivalent at the ports (`runs/s11-release-1.5.rst`), not proved | same RTL | met |
| Equivalence and RTL match | proved | equiv and rtl pass; own proof RTL to final netlist passes | equiv, rtl and frozen pass | met |
| Scan | 16 chains shift | all 10,935 flops shift through their chains, ordered by clock leaf | all 10,935 flops on their chains (floorplan check) | met |
| Hand-off timing models | minimum period within the `clk` period of the limits | `clk` 926.5 ps SS, 836.2 TT, 791.2 FF; `make handoff-base` passes | `clk` 941.7 ps SS, 848.4 TT, 799.5 FF; `make handoff-eco` passes; its SS model session reads hold -0.5 ps without the port driver (`doc/integration.rst`) | met |
| Other sign-off checks | pass | crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, gatesim, bench, power, ir, drc, lvs, routing pass | crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, gatesim, bench, power, ir, drc, lvs, routing, frozen pass | met |

## Release 1.3 figures

Release 1.3 (tag `release-1.3`) as run s09 gave these figures, which repeat
s08's.

| Target | Required | Base, s09 | ECO, s09 | Status |
|---|---|---|---|---|
| Setup, `clk` at SS 0.63 V 100 C | 952 ps, 30 ps setup uncertainty, 5% OCV | +16.4 ps, from a predictor bank's read data to `u_lpred.row_pred_lat`; +59.7 ps TT, +81.4 ps FF; shift mode +4.54 ns | +14.4 ps on the same path; +58.3 ps TT, +79.7 ps FF; shift mode +4.54 ns | met |
| Setup margin for the kit-update ECO | about 5% (48 ps) at SS | +16.4 ps on the bank reads (SLVT already); +66.9 ps or more on every other class | the update cost the bank reads 2.0 ps and the other classes 26 to 43 ps | open (pending) |
| Hold | 8 ps uncertainty, every corner and mode | +27.4 ps SS, +16.3 ps TT, +10.4 ps FF, in both modes | +33.9 ps SS, +18.0 ps TT, +11.9 ps FF, in both modes | met |
| Throughput on independent ops | 6 dispatched and 6 issued a cycle | 6 and 6 (workload run) | same RTL; gate-level simulation of the ECO netlist passes | met |
| Dispatch to issue, independent op, idle queue | 8 cycles | 8 cycles (bench) | same RTL | met |
| Light-load rule of the interface | a consumer in its producer's group or the next appears exactly L cycles after it | missed in two cases, `make bench-misses`: at `SLOTS` = 6 a consumer from the next group that meets its producer's other consumer in one row (C2 in d+16 against d+15, BUMPS +1), and chains of four or more ops in one group (lat 9, 1, 1, 1 in d+8, d+19, d+22, d+26 against d+8, d+17, d+18, d+19) | same RTL | open (pending) |
| Clock insertion delay (own clock report) | at most 380 ps | 341.3 ps SS, 276.0 TT, 242.8 FF | 351.6 ps SS, 284.2 TT, 249.9 FF | met |
| Clock skew (own clock report) | at most 60 ps | 50.4 ps SS, 45.7 TT, 46.1 FF | 53.6 ps SS, 48.0 TT, 48.3 FF | met |
| Clock-pin slew (own clock report) | at most 60 ps at TT | 28.4 ps TT (36.5 SS) | 28.9 ps TT (37.9 SS) | met |
| SLVT share | at most 32% of instances | 16.43% | 16.36% | met |
| Banned cells after the kit update | none | present in the base layout | 0 (own check); 9,390 changed instances: 4,111 BUFx2 to BUFx3, 4,863 INVxp33 to INVxp67, 308 HB1xp67 to HB2xp67, 99 SLVT scan flops to LVT, 9 to SLVT, none added | met |
| Routing | M2 to M7 signals, 0 violations | 0 violations, routing check passes | 0 router markers; routing check passes | met |
| DRC and LVS | no class beyond a stock block's; LVS clean | drc and lvs pass | drc and lvs pass | met |
| Static IR drop | 3% per rail | 2.13% VDD, 1.91% VSS | 2.14% VDD, 1.91% VSS | met |
| Power on the workload, TT | estimate | 193.8 mW (142.6 mW in the macros) | 195.7 mW (142.7 mW in the macros) | estimate |
| Outline and utilization | about 2:1, 56% at the start | 260.172 x 132.03 um die; 64.9% of the core in the placed design, 69.2% routed | unchanged (frozen check); 69.4% routed (floorplan check) | met |
| Pin sides and layers | as specified | floorplan check: 0 misses | floorplan check on the routed ECO DEF: 0 misses; die, 20 macros and 1,748 pins as in the frozen layout; frozen check of the sign-off command passes | met |
| Size | below 110,000 synthesized cells | 101,052 synthesized cells and 126,287 placed at `SLOTS` = 6, the bottom of its range, with 20 macros where the planned 12 slots would have 32 | same netlist with 9,390 changed instances | met |
| Coverage | 90% lines and branches | 100% and 100% | same RTL | met |
| Mutants | 85% of all, 70% of control | 27 of 30, 18 of 20; the five survivors, listed in `runs/t01-t11-release-1.1-pipeline.rst`, still have no test that catches them | same RTL | met |
| Equivalence and RTL match | proved | equiv and rtl pass; own proof RTL to final netlist passes | equiv, frozen and rtl pass (`--release` run) | met |
| Scan | 16 chains shift | all 10,904 flops shift through their chains, ordered by clock leaf | all 10,904 flops on their chains (floorplan check) | met |
| Hand-off timing models | minimum period within the `clk` period of the limits | `clk` 932.4 ps SS, 840.4 TT, 795.4 FF; `make handoff-base` passes | `clk` 937.5 ps SS, 844.3 TT, 798.5 FF; `make handoff-eco` passes, from the `--release` record | met |
| Other sign-off checks | pass | crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, gatesim, bench, power, ir, drc, lvs, routing pass | crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, gatesim, bench, power, ir, drc, lvs, routing, frozen pass | met |

The design is flat, built in one level, so flat timing across a hierarchy
does not apply. What stays open, and why, is in `signoff/pending`.

## Release 1.1 figures

Release 1.1 (tag `release-1.1`) as run s07 gave these figures.

| Target | Required | Base, s07 | ECO, s07 | Status |
|---|---|---|---|---|
| Setup, `clk` at SS 0.63 V 100 C | 952 ps, 30 ps setup uncertainty, 5% OCV | +7.6 ps, from a predictor bank's read data to `u_lpred.row_pred_lat`; +55.8 ps TT, +76.1 ps FF; shift mode +4.53 ns | +6.6 ps on the same path; +54.4 ps TT, +74.8 ps FF; shift mode +4.53 ns | met |
| Setup margin for the kit-update ECO | about 5% (48 ps) at SS | +7.6 ps (best +12.4 ps, trial t10) | the update cost 1.0 ps on the worst class and 13 to 43 ps on the others | open (pending) |
| Hold | 8 ps uncertainty, every corner and mode | +27.4 ps SS, +16.3 ps TT, +7.4 ps FF, in both modes | +34.1 ps SS, +18.1 ps TT, +7.6 ps FF, in both modes | met |
| Throughput on independent ops | 6 dispatched and 6 issued a cycle | 6 and 6 (workload run) | same RTL; gate-level simulation of the ECO netlist passes | met |
| Dispatch to issue, independent op, idle queue | 8 cycles | 8 cycles (bench) | same RTL | met |
| Clock insertion delay (own clock report) | at most 380 ps | 339.2 ps SS, 274.2 TT, 240.7 FF | 349.2 ps SS, 282.3 TT, 247.7 FF | met |
| Clock skew (own clock report) | at most 60 ps | 47.2 ps SS, 45.5 TT, 45.6 FF | 51.4 ps SS, 47.3 TT, 47.6 FF | met |
| Clock-pin slew (own clock report) | at most 60 ps at TT | 29.7 ps TT (37.4 SS) | 30.0 ps TT (42.4 SS) | met |
| SLVT share | at most 32% of instances | 14.58% | 14.47% | met |
| Banned cells after the kit update | none | present in the base layout | 0 (own check); 11,859 changed instances: 5,843 BUFx2 to BUFx3, 4,748 INVxp33 to INVxp67, 639 HB1xp67 to HB2xp67, 99 SLVT scan flops to LVT, 239 resized, 317 added | met |
| Routing | M2 to M7 signals, 0 violations | 0 violations, routing check passes | 0 router markers; routing check passes | met |
| DRC and LVS | no class beyond a stock block's; LVS clean | drc and lvs pass | drc and lvs pass | met |
| Static IR drop | 3% per rail | 2.13% VDD, 1.91% VSS | 2.14% VDD, 1.91% VSS | met |
| Power on the workload, TT | estimate | 194.2 mW (142.6 mW in the macros) | 196.3 mW (142.8 mW in the macros) | estimate |
| Outline and utilization | about 2:1, 56% at the start | 260.172 x 132.03 um die; 64.9% of the core in the placed design, 70.4% routed | unchanged (frozen check); 70.8% routed, over the floorplan check's 70% | ECO open (pending) |
| Pin sides and layers | as specified | floorplan check: 0 misses | floorplan check on the routed ECO DEF: no other miss; die, 20 macros and 1,748 pins as in the frozen layout; frozen check of the sign-off command passes | met |
| Size | below 110,000 synthesized cells | 101,052 synthesized cells and 132,283 placed at `SLOTS` = 6, the bottom of its range, with 20 macros where the planned 12 slots would have 32 | same netlist with 11,859 changed instances | met |
| Coverage | 90% lines and branches | 100% and 100% | same RTL | met |
| Mutants | 85% of all, 70% of control | 27 of 30, 18 of 20; the five survivors, listed in `runs/t01-t11-release-1.1-pipeline.rst`, still have no test that catches them | same RTL | met |
| Equivalence and RTL match | proved | equiv and rtl pass; own proof RTL to final netlist passes | equiv, rtl and frozen pass | met |
| Scan | 16 chains shift | all 10,904 flops shift through their chains | all 10,904 flops on their chains (floorplan check) | met |
| Other sign-off checks | pass | crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, gatesim, bench, power, ir, drc, lvs, routing pass | crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, gatesim, bench, power, ir, drc, lvs, routing, frozen pass | met |

## Release 1.0 figures

Release 1.0 (commit 9d3bb6e) as run s06 gave these figures, which repeat
s05's and e02's exactly. After it (commit 7402696) both routed repairs run
ten rounds and price period at 20 times area.

| Target | Required | Base, s06 | ECO, s06 | Status |
|---|---|---|---|---|
| Setup, `clk` at SS 0.63 V 100 C | 952 ps, 30 ps setup uncertainty, 5% OCV | -17.2 ps (47 endpoints); +131.8 ps TT, +210.8 ps FF; shift mode +5.0 ns | -79.6 ps (260 endpoints), from `u_head.wk_preg_q[13]` to the scoreboard; +114.8 ps TT, +199.4 ps FF; shift mode +5.05 ns | open |
| Setup margin for the kit-update ECO | about 5% (48 ps) at SS | -17.2 ps | 62.4 ps at SS by sign-off (-17.2 to -79.6 ps) | open |
| Hold | 8 ps uncertainty, every corner and mode | +14.1 ps SS, +9.6 ps TT, +1.0 ps FF, in both modes | +18.9 ps SS, +9.0 ps TT, +2.6 ps FF, in both modes | base met; ECO met |
| Throughput on independent ops | 6 dispatched and 6 issued a cycle | 6.0 and 6.0 (workload run) | 6 and 6 (bench); gate-level simulation of the ECO netlist passes | met |
| Dispatch to issue, independent op, idle queue | 8 cycles | 8 cycles (bench) | same RTL | met |
| Clock insertion delay (own clock report) | at most 380 ps | 343.5 ps SS, 280.1 TT, 247.3 FF | 355.4 ps SS, 289.8 TT, 255.3 FF | met |
| Clock skew (own clock report) | at most 60 ps | 42.5 ps SS, 40.7 TT, 41.8 FF | 45.7 ps SS, 44.5 TT, 45.1 FF | met |
| Clock-pin slew (own clock report) | at most 60 ps at TT | 40.4 ps TT (43.8 SS) | 42.8 ps TT (46.3 SS) | met |
| SLVT share | at most 32% of instances | 12.61% | 12.48% | met |
| Banned cells after the kit update | none | 12,335 in the base layout | 0 (own check); 12,403 changed instances: 7,104 BUFx2 to BUFx3, 5,060 INVxp33 to INVxp67, 158 SLVT scan flops to LVT, 7 HB1xp67 to HB2xp67, 70 resized, 4 added | met |
| Routing | M2 to M7 signals, 0 violations | 0 violations, routing check passes | 0 router markers after a second routing call (the first left two shorts); routing check passes | base met; ECO met |
| DRC and LVS | no class beyond a stock block's; LVS clean | drc and lvs pass | drc and lvs pass | met |
| Static IR drop | 3% per rail | 2.14% VDD, 1.92% VSS | 2.15% (worst rail; ir passes) | met |
| Power on the workload, TT | estimate | 193.8 mW (143.2 mW in the macros) | 196.3 mW (143.4 mW in the macros) | estimate |
| Outline | about 2:1 | 260.172 x 132.03 um die, 64.5% utilization of the placed design | unchanged (frozen check) | met |
| Pin sides and layers | as specified | floorplan check: 0 misses | floorplan check on the routed ECO DEF: 0 misses; die, 20 macros and 1,748 pins as in the frozen layout; frozen check of the sign-off command passes | met |
| Size | below 110,000 synthesized cells. The early estimate of about 80,000 instances was corrected by trial synthesis. | 102,957 synthesized cells and 129,323 placed at `SLOTS` = 6, the bottom of its range, with 20 macros where the planned 12 slots would have 32. Trial synthesis of the first full RTL (runs p01 to p06) gave about 5,300 cells and 390 flops a slot from 6 to 8 slots, and 3,700 cells a slot from 8 to 12, each slot with two array macros. About 62,000 cells do not scale with `SLOTS`, most of them in the ready-time table's 12 read ports (26,000) and ROW (13,000). | same netlist with 12,403 changed instances | limit met, estimate corrected |
| Coverage | 90% lines and branches | 100% and 100% | same RTL | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 | same RTL | met |
| Equivalence and RTL match | proved | equiv and rtl pass; own proof RTL to final netlist passes | equiv, rtl and frozen pass | met |
| Scan | 16 chains shift | all 10,332 flops shift through their chains | all 10,332 flops on their chains (floorplan check) | met |
| Other sign-off checks | pass | crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, gatesim, bench pass | crossings, clocks, sdc, constrained, exceptions, corners, parasitics, gatesim, bench, frozen pass; electrical open on slew at SS (5 pins, worst 383 ps against 320 ps, pending) | base met; ECO open |

Five layout attempts on release 1.0's setup miss at SS are recorded in
`runs/` (s04, r10, r12, r13 and r14). Up to release 1.0 the layout tool did
not take the repair price that the flow passed it as a make variable; the
hooks now set it (see `tools/README.rst`).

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
| `make bench-misses` | The cases of the light-load rule that this release misses: the bench's `two_reader_rows`, `mixed_chains_five` and `mixed_four_paths` runs with the model's full promise, at 6 and 12 slots a row, and `make alloc-rule`; fails while the misses stand |
| `make alloc-rule` | Random traffic on the slot allocator alone at every `SLOTS` from 6 to 16, checked every cycle for taken or closed slots, columns written twice and ops bumped past a free column of their row |
| `make gds` | Synthesis to GDS in `build/flow/` |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/cuatrix_iq.toml` and the own checks, then the ECO (`make eco`), its sign-off and its own checks |
| `make checks` | Own checks: equivalence, scan shift through every chain, the four-state check after reset, Vt mix, banned cells |
| `make selftest selftest-clock-report selftest-floorplan` | Each own check run on a copy of the build with one fault put in, where it must fail |
| `make clock-report` | Insertion delay, skew and clock-pin slew of the layout at every corner and mode |
| `make handoff` | Views of the base and ECO releases for chip integration in `build/handoff/`, described in `doc/integration.rst`; each view's minimum period is checked against the limits (`make selftest-handoff` feeds the check a view that must fail) |

`build/` holds every result and is never committed.
