s09: release 1.3 from a clean checkout
======================================

s09 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of
commit fe3f2c0 with an empty ``build/``, started at 14:18. The RTL is that of
release 1.2 (frozen from 25cc13e; the array allocator was taken back after
r0 to r2, ``runs/r0-r1-array-allocator.rst``), and so are the flow and its
settings. What differs from s08 is the testbench, whose new case runs stand
outside the sign-off bench, the hand-off flow and its check, and the
documents. Every stage gave s08's figures again.

The base
--------

::

    vt: 3003 cells to SLVT
    PASS  slack        36 of 36 items passed, 1425 s
    figures: ... cell_area_um2=16788 ... power_mw=193.83 period_ns=0.952
             setup_slack_ns=0.016426 hold_slack_ns=0.010355 ...
    SIGNOFF PASS cuatrix_iq: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The flow reached GDS at 14:32 and the base's sign-off ended at 15:32. Setup
at SS is +16.4 ps on the bank reads, +59.7 ps at TT and +81.4 ps at FF; hold
+27.4, +16.3 and +10.4 ps. The bench passed its 16 items (the twelve runs of
``design.json``), coverage 100% of lines and branches, mutants 27 of 30 and
18 of 20 of control. ``runs/signoff.csv`` was written again unchanged. Every
own check and self-test passes, the new ``selftest-handoff`` among them (a
model at 976.3 ps fails the check, the periods of ``handoff_period.py``
pass). The own clock report reads 341.3 ps of insertion and 50.4 ps of skew
at SS, 276.0 and 45.7 at TT, 242.8 and 46.1 at FF.

The ECO
-------

The ECO stage ran beside the base's sign-off and repeated s08's: 9,381
banned cells swapped, 9 cells to SLVT, nothing added. Every ECO own check
passes: 0 banned cells, 9,390 changed instances, the frozen die, macros and
pins, SLVT 16.36%, and the floorplan check at 69.4% utilization, with their
self-tests.

The ECO's sign-off started at 15:33 and was killed 13 minutes in by the
kernel's out-of-memory killer (its process held 14.5 GB), because
``signoff run --release`` on the base (``-j 3``) and ``make handoff-base``
had been started beside it; ``make signoff`` then ended with status 137.
The base's ``--release`` run was stopped with it and not run again. The
ECO's sign-off then ran alone as ``signoff run signoff/cuatrix_iq_eco.toml
--release -j 8`` on s09's build, from 15:50.

::

    PASS  slack        36 of 36 items passed, 670 s
    PASS  rtl          7 of 7 items passed, 1572 s
    PASS  sdc          21 of 21 items passed, 2843 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=16852 ... power_mw=195.68 period_ns=0.952 ...
    SIGNOFF PASS cuatrix_iq_eco: 30 passed; not applicable: antenna,
             rebuilt, levels, faults

It ended at 16:45 with s08's figures: setup +14.4, +58.3 and +79.7 ps at SS,
TT and FF, hold +33.9, +18.0 and +11.9 ps. Its ``record`` check passed
against the ``runs/signoff.csv`` of release 1.2, which s09 wrote again
unchanged.

Hand-off
--------

``make handoff-base`` wrote the base's views from s09's layout and record and
passed the check, now held to the limits' periods::

    handoff_period: cuatrix_iq_SS.lib: clk 932.4 ps (write_timing_model gave 976.3 ps)
    handoff_period: cuatrix_iq_TT.lib: clk 840.4 ps (write_timing_model gave 890.6 ps)
    handoff_period: cuatrix_iq_FF.lib: clk 795.4 ps (write_timing_model gave 844.7 ps)
    handoff check: minimum period of clk SS 932.4, TT 840.4, FF 795.4 ps,
                   within the 952.0 ps of signoff/cuatrix_iq.limits.toml
    Verdict: PASS

The model writer states a clock's minimum period at the largest ramp that
its pin allows (the libraries' 320 ps), where the half-cycle paths around
the falling-edge banks lose about twice their slack change; the view now
takes the period of the register paths timed with sign-off's port drivers.
The SS figure, 932.4 ps, is 952 ps less twice the 9.8 ps that the model
session leaves on the bank reads, and agrees with ``report_clock_min_period``
on s08's layout (932.5 ps).

``make handoff-eco`` wrote the ECO's views beside the record of the
``--release`` run and passed the check: ``clk`` 937.5 ps at SS, 844.3 at TT
and 798.5 at FF (the model writer alone gave 981.4, 894.4 and 847.7 ps).

The base's release pass
-----------------------

``signoff run --release`` on ``cuatrix_iq`` then ran alone on s09's build
from 16:47 to 17:46 and ended in SIGNOFF PASS with 29 checks passed,
``record`` among them, and s08's figures.

Not run
-------

No single ``make signoff`` of this commit has passed both levels, since the
ECO's sign-off in s09 was killed. ``make bench-misses`` is run outside
sign-off and fails on its two runs, as listed in ``signoff/pending``.
