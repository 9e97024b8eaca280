s10: release 1.4
================

s10 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of commit ad90c6d
in a clone of the repository, started at 21:41. The clone's first run, of
commit 007ad91 from an empty ``build/`` at 21:00, built the layout and the
ECO database, and was stopped in the base's sign-off at 21:36, because
sign-off's design check allows at most 12 bench runs and that commit had
14. Commit ad90c6d folds the two new runs into ``latency`` and ``chains``
and changes no input of synthesis, layout or the ECO, so s10 kept the
databases of the first run by their stamps and ran the sign-offs and the
own checks on them. The layout is that of trial r6 (the same DEF), whose
RTL it is (``runs/r3-r6-in-group-paths-and-spare-columns.rst``).

The base
--------

::

    PASS  slack        36 of 36 items passed, 1539 s
    PASS  mutants      2 of 2 items passed, 2236 s
    PASS  sdc          21 of 21 items passed, 4842 s
    figures: ... synth_cells=1.0477e+05 ... cell_area_um2=17701 ...
             power_mw=195.4 period_ns=0.952 setup_slack_ns=0.015848
             hold_slack_ns=0.007563 ...
    SIGNOFF PASS cuatrix_iq: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

Setup at SS is +15.8 ps on the bank reads (+59.8 ps at TT, +81.3 ps at FF),
and ROW's worst class +38.2 ps; hold +23.9, +13.6 and +7.6 ps. The bench
passed its 16 items with the shared-row and deep-chain cases inside
``latency`` and ``chains``. Coverage is 99.6% of lines and 99.4% of
branches (``rtl/iq_alloc.sv`` lines 296 to 298, which join columns of one
lane and are not reached at ``SLOTS`` = 6), and mutants 26 of 30 and 18 of
20 of control. The new survivor is ``u_alloc.lane_window[5]`` stuck at 1.
``runs/signoff.csv`` was written again with s10's figures.

Every own check and self-test passes: the clock report (342.0 ps of
insertion and 47.4 ps of skew at SS, 274.7 and 41.5 at TT, 240.4 and 40.8
at FF), equivalence, the shift of all 10,935 flops through 16 chains in 852
cycles, the four-state check, SLVT 19.61% of 136,977 instances, and the
floorplan check at 66.4% placed utilization.

The ECO
-------

The ECO stage of the first run completed, and s10 found it up to date. The
ECO's sign-off ran from 23:01 to 00:26::

    PASS  slack        36 of 36 items passed, 1129 s
    PASS  rtl          7 of 7 items passed, 1442 s
    figures: ... setup_slack_ns=0.008054 hold_slack_ns=0.007996 ...
             power_mw=197.26 ...
    SIGNOFF PASS cuatrix_iq_eco: 29 passed; not applicable: antenna,
             rebuilt, levels, faults, record

Setup is +8.1 ps at SS on the bank reads (+52.5 ps TT, +76.3 ps FF), the
figures of trial r6's ECO; hold +25.4, +16.2 and +8.0 ps. The ECO changed
9,556 instances (9,188 banned cells swapped, 363 resized, 5 added) and left
no banned cell. Its own checks pass but one: the floorplan check on the
routed ECO DEF reads a utilization of 72.2% against its 50 to 70%
(``eco_floorplan`` in ``signoff/pending``)::

    MISS  utilization 72.2%, outside 50 to 70%
    check_floorplan: 1 misses in build/eco/results/6_final.def

so ``make signoff`` ended with status 2. The ECO's clock report reads
350.9 ps of insertion and 49.2 ps of skew at SS, 281.9 and 42.9 at TT,
246.9 and 41.7 at FF, and SLVT is 19.60%. ``runs/signoff.csv`` holds the
figures of both levels of s10.

Hand-off of the base
--------------------

``make handoff-base`` ran beside the ECO's sign-off, with a watch that would
have stopped it below 4 GB of free memory, and passed::

    handoff_period: cuatrix_iq_SS.lib: clk 926.5 ps (write_timing_model gave 970.4 ps), pclk 606.8 ps
    handoff_period: cuatrix_iq_TT.lib: clk 836.2 ps (write_timing_model gave 886.3 ps), pclk 414.2 ps
    handoff_period: cuatrix_iq_FF.lib: clk 791.2 ps (write_timing_model gave 840.4 ps), pclk 305.4 ps
    handoff check: minimum period of clk SS 926.5, TT 836.2, FF 791.2 ps,
                   within the 952.0 ps of signoff/cuatrix_iq.limits.toml
    Verdict: PASS

Its model sessions, without the port driver, read hold +2.0, +2.4 and +2.8
ps at SS, TT and FF (release 1.3: +20.0, +15.9 and +10.6 ps).

Hand-off of the ECO
-------------------

``make handoff-eco`` ran after the ECO's sign-off and passed::

    handoff_period: cuatrix_iq_SS.lib: clk 941.7 ps (write_timing_model gave 983.6 ps), pclk 619.8 ps
    handoff_period: cuatrix_iq_TT.lib: clk 848.4 ps (write_timing_model gave 898.5 ps), pclk 420.2 ps
    handoff_period: cuatrix_iq_FF.lib: clk 799.5 ps (write_timing_model gave 848.8 ps), pclk 310.6 ps
    handoff: SS model and parasitics written, setup 7.1 ps, hold -0.5 ps
    Verdict: PASS

The SS model session, without the port driver, misses hold by 0.5 ps; the
integration notes state it for the parent.

Not run
-------

The hold path of the ECO's SS model session was not traced. ``make
bench-misses`` fails on ``mixed_chains``, as listed in ``signoff/pending``.
