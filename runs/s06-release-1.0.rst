s06: release 1.0, both levels from a clean checkout
===================================================

s06 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit 9d3bb6e, with ``build/`` an empty folder, started at 02:42 and
ended with exit status 0 at 06:34 (3 hours 52 minutes). It is the first run that takes both levels through from a
clean checkout: the flow, the base sign-off and own checks, the ECO stage
beside them (4 threads), the ECO sign-off and the ECO's own checks. Commit
9d3bb6e holds the flow and the ECO script of s05 and e02 (only
``signoff/pending`` changed after e02), and every figure below repeats
theirs: the flow repeats exactly at 8 threads and the ECO at 4.

Base level: SIGNOFF OPEN
------------------------

The flow took 27 minutes to GDS and the base sign-off 93 minutes::

    PASS  design, size, placement, grid, bench, coverage, structure, macros
    PASS  equiv        6 of 6 items passed, 611 s
    PASS  crossings    8 of 8 items passed, 613 s
    PASS  lvs          7 of 7 items passed, 1323 s
    PASS  electrical   13 of 13 items passed, 1861 s
    PASS  parasitics   3 of 3 items passed, 1871 s
    OPEN  slack        35 of 36 items passed, 1875 s
        fail setup/func/SS: -0.017195 ns (at least 0), disp_valid[5] to
        u_lpred.g_bank[7].u_sram.u_macro/ce_in; 47 of 22104 endpoints miss,
        by 0.3239 ns in all [open: pending]
    PASS  corners, rtl, power, gatesim, ir, drc, routing, mutants
    PASS  exceptions   3 of 3 items passed, 5556 s
    PASS  clocks       16 of 16 items passed, 5557 s
    PASS  constrained  19 of 19 items passed, 5557 s
    PASS  sdc          21 of 21 items passed, 5560 s
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN cuatrix_iq (not signed off): 27 passed; open: slack; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS misses by 17.2 ps at 47 endpoints, the pending item. TT has
+131.8 ps and FF +210.8 ps, shift mode +5.01 ns; hold is met at every corner
in both modes (+14.1, +9.6 and +1.0 ps at SS, TT and FF). Drop is 2.14% on
VDD and 1.92% on VSS, power on the workload 193.8 mW at TT, SLVT 12.61%.

Every own check passed, with each self-test failing on its faulty input:
equivalence of the final netlist with the RTL, scan shift through all 16
chains (10,332 flops), the four-state check after reset, Vt mix, banned
cells, the clock report (insertion 343.5, 280.1 and 247.3 ps at SS, TT and
FF; skew 42.5, 40.7 and 41.8 ps) and the floorplan check (0 misses).

``make handoff-base`` then built the base views from this run (GDS, LEF,
Liberty models at SS, TT and FF, both netlists, SPEF at each corner, SDC by
mode, and the sign-off record); its check found every view, and the LEF,
models and netlists agree on 1,746 signal ports.

ECO level
---------

The ECO level, ``cuatrix_iq_eco``, also ends in SIGNOFF OPEN. Its stage
ran beside the base sign-off at 4 threads and ended at 04:09, in an hour. Its
routed DEF is byte for byte that of e02, as is the base DEF that of s05::

    eco: 2 router markers left, routing call 2
    eco: 0 router markers left
    eco: swapped slow setup -137.7 hold 13.2
    eco: swapped limits 14 violated
    eco: repaired slow setup -99.8 hold 13.0
    eco: repaired fast setup 196.9 hold 5.1
    eco: repaired limits 5 violated
    eco: changed instances swapped 12329, resized 70, added 4, removed 0

The ECO sign-off took 104 minutes::

    PASS  lock, placement, design, size, grid, structure, coverage, bench, macros
    PASS  crossings    8 of 8 items passed, 742 s
    PASS  equiv        6 of 6 items passed, 1091 s
    PASS  frozen       5 of 5 items passed, 1367 s
    PASS  lvs          7 of 7 items passed, 1731 s
    OPEN  electrical   11 of 13 items passed, 2402 s
        fail slew/func/SS: 5 pins over; worst _143319_/A1 0.3832 ns (at most 0.32) [open: pending]
        fail slew/shift/SS: 5 pins over; worst _143319_/A1 0.3832 ns (at most 0.32) [open: pending]
    PASS  parasitics   3 of 3 items passed, 2414 s
    OPEN  slack        35 of 36 items passed, 2419 s
        fail setup/func/SS: -0.079626 ns (at least 0), u_head.wk_preg_q[13]$_DFF_P_/QN
        to u_head.board[106]$_SDFF_PP1_/D; 260 of 22104 endpoints miss, by 4.597 ns in all [open: pending]
    PASS  corners, gatesim, rtl, power, drc, ir, mutants, routing
    PASS  exceptions, clocks, constrained, sdc (6236 s)
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN cuatrix_iq_eco (not signed off): 27 passed; open: slack,
    electrical; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Before and after the capacitance change, by sign-off in s06
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup SS / TT / FF (func)
     - -17.2 / +131.8 / +210.8 ps
     - -79.6 / +114.8 / +199.4 ps
   * - Setup SS (shift)
     - +5.01 ns
     - +5.05 ns
   * - Hold SS / TT / FF
     - +14.1 / +9.6 / +1.0 ps
     - +18.9 / +9.0 / +2.6 ps
   * - Slew at SS (320 ps limit)
     - met
     - 5 pins over, worst 383.2 ps
   * - Wire capacitance (SS)
     - 
     - 304.0 pF
   * - IR drop VDD / VSS
     - 2.14 / 1.92%
     - 2.15 / 1.93%
   * - Power on the workload, TT
     - 193.8 mW
     - 196.3 mW
   * - Clock insertion SS / TT / FF (own report)
     - 343.5 / 280.1 / 247.3 ps
     - 355.4 / 289.8 / 255.3 ps
   * - Clock skew SS / TT / FF (own report)
     - 42.5 / 40.7 / 41.8 ps
     - 45.7 / 44.5 / 45.1 ps
   * - SLVT share
     - 12.61%
     - 12.48%

The three open items are pending with their cause: setup at SS, which the
base already misses by 17.2 ps and the scaled wire capacitance with the
grown buffers takes 62.4 ps further, and the 5 slew misses at SS, which the
three repair rounds of this ECO script leave.

Every ECO own check passed (``make eco-checks``): 0 banned instances (its
self-test fails on a copy with one BUFx2), 12,403 changed instances (12,329
swapped, 70 resized, 4 added) against 12,335 banned in the start, die, 20
macros and 1,748 pins as in the frozen layout (the self-test fails on one
macro moved a row), the clock report above with every mode within its
limits, the Vt mix and the floorplan check on the routed ECO DEF (0 misses;
its self-test fails on one signal segment moved to M8).

The changed instances by kind, from ``eco-changes`` (banned master to its
master in the ECO database; 12,335 banned instances in the start)::

    swap    5465 BUFx2_ASAP7_75t_R    -> BUFx3_ASAP7_75t_R
    swap       6 BUFx2_ASAP7_75t_R    -> BUFx4, BUFx4f or BUFx6f (R)
    swap    1639 BUFx2_ASAP7_75t_SL   -> BUFx3_ASAP7_75t_SL
    swap       7 HB1xp67_ASAP7_75t_R  -> HB2xp67_ASAP7_75t_R
    swap    5060 INVxp33 (118 L, 3973 R, 969 SL) -> INVxp67 of the same Vt
    swap     158 SDFHx1/2/3/4 SLVT    -> the same size in LVT (105, 47, 3, 3)

The check counts 12,329 of these as swapped and 70 cells as resized by the
repair, among them the 6 banned BUFx2 that it grew past BUFx3; with the 4
it added, 12,403 instances changed.

``make handoff-eco`` then built the ECO views beside this sign-off record.

Release 1.0 without ``--record``
--------------------------------

A later ``make signoff NUM_CORES=8`` without ``--record``, in a clean clone
of 9d3bb6e with ``build/`` empty, gave s06's figures at both levels (the
layouts were not compared byte for byte): base -17.2 ps at SS over 47
endpoints (0.324 ns in all), ECO -79.6 ps over 260 (4.597 ns) and 5 slew
pins at 383 ps, 12,403 changed instances in the ECO, clock insertion and
skew at SS of 343.5/42.5 and 355.4/45.7 ps, and every own check and
self-test passing. The base verdict was SIGNOFF FAIL on ``record``, though::

    4 figures are not in runs/signoff.csv: excepted_endpoints, exceptions,
    max_delays_ns, timed_endpoints

so make stopped with exit status 2. s06 ran with ``--record``, which wrote
these figures into ``runs/signoff.csv``, and that file was committed only
after the release commit. A plain ``make signoff`` of 9d3bb6e therefore does
not give the SIGNOFF OPEN and exit status 0 that the README of 9d3bb6e
states. From release 1.1 on, a release commit holds the ``runs/signoff.csv``
that its own run wrote.

Release verdict
---------------

Both levels end in SIGNOFF OPEN, with every open item in
``signoff/pending``; neither is signed off. ``signoff run --release`` was
not run, since it is for a level whose whole run passes.

Every target of ``make signoff`` ran; none was skipped.
