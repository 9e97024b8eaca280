s08: release 1.2 from a clean checkout
======================================

s08 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of
commit a30a417 with an empty ``build/`` (01:00 to 03:40, 2 hours 40 minutes). The RTL is that of
release 1.1 (frozen from 25cc13e); the layout adds the scan order by clock
leaf after the tree (fe9cbe4) and the SLVT twins on the paths short of the
margin, in the base and in the ECO (a30a417), as trials t13 and t14 tried
them (``runs/t13-t14-scan-order-and-slvt.rst``). Every stage of the flow gave
t14's figures again (the same 3,003 cells to SLVT, the same ECO swaps).

The base
--------

::

    vt: 3003 cells to SLVT
    PASS  slack        36 of 36 items passed, 982 s
    figures: ... cell_area_um2=16788 ... power_mw=193.83 period_ns=0.952
             setup_slack_ns=0.016426 hold_slack_ns=0.010355 ...
    SIGNOFF PASS cuatrix_iq: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

Setup at SS is +16.4 ps (s07: +7.6), on the bank reads; TT +59.7 ps and FF
+81.4 ps. Hold is +10.4 ps at FF (s07: +7.4), +16.3 at TT and +27.4 at SS.
Every own check and self-test passes: equivalence, scan shift (16 chains of
10,904 flops in 850 cycles), the four-state check, the Vt mix (16.43% SLVT,
s07 14.58%) and the floorplan check on the placed design (64.9%).

.. list-table:: Own clock report of s08 (ps)
   :header-rows: 1

   * - Corner
     - Insertion
     - Earliest
     - Skew
     - Slew
   * - SS
     - 341.3
     - 290.9
     - 50.4
     - 36.5
   * - TT
     - 276.0
     - 230.3
     - 45.7
     - 28.4
   * - FF
     - 242.8
     - 196.7
     - 46.1
     - 27.0

The routed cells take 69.2% of the core (s07 70.4%), 126,287 placed cells
against 132,283. Power on the workload is 193.8 mW at TT (leakage 2.9 mW),
and the drop 2.13% on VDD and 1.91% on VSS.

``make handoff-base`` on s08 wrote every view and passed its check (1,746
signal ports agree). Its model sessions read setup +10.8, +56.6 and +79.1 ps
and hold +20.0, +15.9 and +10.6 ps at SS, TT and FF, and its SDC session of
``func`` +9.8 and +28.2 ps. The SS model's minimum period is 976.3 ps (TT
890.6, FF 844.7), against 952 ps that its own session meets; as in s07, the
cause is not found.

The ECO on s08
--------------

::

    eco: swapped slow setup 7.3 hold 33.5
    vt: 9 cells to SLVT
    eco: repaired slow setup 7.3 hold 33.5
    eco: changed instances swapped 9381, resized 9, added 0, removed 0

Its sign-off ended in SIGNOFF FAIL on one check, ``rtl``, because the
synthesis tool that the sign-off command runs to read the RTL crashed::

    ERROR rtl          0 of 1 items passed, 190 s
            error run: read_slang: yosys exited with -11: no output; ...
            read_verilog: yosys exited with 1: rtl/iq_rowcalc.sv:37: ERROR:
            syntax error, unexpected TOK_SIGNED
    SIGNOFF FAIL cuatrix_iq_eco (not signed off): 28 passed; failed: rtl;
             not applicable: antenna, rebuilt, levels, faults, record

The RTL is the base's, whose ``rtl`` check in the same run passed all 7
items; the crash (signal 11, an empty log) came 3 minutes into the ECO's
run, and the fall-back reader does not take SystemVerilog. Every other check
passed: setup +14.4 ps at SS (TT +58.3, FF +79.7), hold +11.9 ps at FF (SS
+33.9, TT +18.0), frozen, equiv, lvs, drc, electrical, clocks, ir (2.14% on
VDD, 1.91% on VSS) and power (195.7 mW at TT). So ``make signoff`` ended
with status 2. The ECO's own checks all pass, the floorplan check among
them::

    PASS banned-cells 0 banned instances of 240663 in 6_final.def
    PASS eco-changes 9390 changed instances (9 resized, 9381 swapped), 9381 banned in the start
    PASS eco-frozen die, 20 macros and 1748 pins against the start
    PASS vt-mix SLVT 20664 of 126307 instances without fill, tap and decap (16.36%)
    ok    utilization 69.4%

with every self-test. The ECO clock report reads 351.6 ps of insertion and
53.6 ps of skew at SS, 284.2 and 48.0 at TT, 249.9 and 48.3 at FF.

What the kit update cost, by class of start and end register (sign-off at
SS, ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - ECO
     - Cost
   * - Bank data to ``row_pred_lat``
     - +16.4
     - +14.4
     - 2.0
   * - ``disp_uop`` to ``u_lpred.read_word``
     - +66.9
     - +30.7
     - 36.2
   * - ``prev_stamp`` to ``alloc_target``
     - +74.5
     - +35.3
     - 39.2
   * - ``prev_stamp`` to ``write_stamp``
     - +75.7
     - +37.9
     - 37.8
   * - ``prev_stamp`` to ``prev_stamp``
     - +81.1
     - +38.2
     - 42.9
   * - ``u_alloc.deal`` to ``ins_row``
     - +82.7
     - +41.4
     - 41.3
   * - ``entry_ready`` to ``entry_ready``
     - +73.9
     - +47.7
     - 26.2

The update costs 26 to 43 ps on every class but the bank reads, whose data
cells are SLVT and none of them banned. The base keeps 48 ps or more on every class but that one
(``eco_setup_margin``).

``signoff run --release`` on the ECO
------------------------------------

The first ``signoff run --release`` on ``cuatrix_iq_eco`` was started
without ``--out`` and so emptied s08's sign-off folder of that level before
it was stopped, 7 seconds in; its figures had been read out before. It then
ran whole at commit bac96e1 (which adds s08's ``runs/signoff.csv``) on s08's
build, from 03:54 to 05:02::

    PASS  rtl          7 of 7 items passed, 1983 s
    PASS  sdc          21 of 21 items passed, 4047 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cuatrix_iq_eco: 30 passed; not applicable: antenna,
             rebuilt, levels, faults

So the crash of the RTL reader did not repeat on the same build. ``make
handoff-eco`` then wrote the ECO views from that record and passed its check
(1,746 signal ports agree); its model sessions read setup +8.2, +54.7 and
+77.6 ps and hold +24.9, +16.6 and +10.1 ps at SS, TT and FF.
``signoff run --release`` on the base was not run for release 1.2, and no
clean ``make signoff`` of the release commit has yet passed at both levels
in one run.
