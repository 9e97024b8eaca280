s05: release run from a clean checkout, and the ECO on its layout (e02)
=======================================================================

s05 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit 862904a, with ``build/`` an empty folder. Its flow inputs are those
of s04 (commit 1ad51c2), and at a fixed thread count the flow repeats
exactly: after the tree and after global routing the worst paths read
-105.180 and -44.448 ps as in s04, and every sign-off figure below equals
s04's. What s05 adds is a whole sign-off with every check judged.

Base release
------------

The sign-off command's summary::

    PASS  crossings    8 of 8 items passed, 707 s
    PASS  equiv        6 of 6 items passed, 1431 s
    PASS  lvs          7 of 7 items passed, 1433 s
    PASS  electrical   13 of 13 items passed, 2424 s
    OPEN  slack        35 of 36 items passed, 2440 s
    PASS  ir           2 of 2 items passed, 3199 s
    PASS  drc          3 of 3 items passed, 3252 s
    PASS  routing      5 of 5 items passed, 3312 s
    PASS  mutants      2 of 2 items passed, 3555 s
    PASS  exceptions   3 of 3 items passed, 5875 s
    PASS  clocks       16 of 16 items passed, 5877 s
    PASS  constrained  19 of 19 items passed, 5877 s
    PASS  sdc          21 of 21 items passed, 5880 s
    SIGNOFF OPEN cuatrix_iq (not signed off): 27 passed; open: slack; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the pending setup miss at SS::

    setup/func/SS  -0.017195 ns (at least 0), disp_valid[5] to
    u_lpred.g_bank[7].u_sram.u_macro/ce_in; 47 of 22104 endpoints miss,
    by 0.3239 ns in all

Two changes since s04 made the rest pass. The crossings check has a reset
entry for shift mode, where ``scan_en`` is now free, and the project file
sets ``patience = 2``. In s04 the timing sessions of clocks, sdc, constrained
and exceptions ended in an error after the command's 60 minutes, and in s05
they passed after 98 minutes of the whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - s04
     - s05
   * - Verdict
     - FAIL, 21 passed
     - OPEN, 27 passed
   * - Setup SS / TT / FF (func)
     - -17.2 / +131.8 / +210.8 ps
     - -17.2 / +131.8 / +210.8 ps
   * - Setup SS (shift)
     - +5.01 ns
     - +5.01 ns
   * - Hold SS / TT / FF
     - +14.1 / +9.6 / +1.0 ps
     - +14.1 / +9.6 / +1.0 ps
   * - Clock insertion and skew at SS (own report)
     - 343.5 / 42.5 ps
     - 343.5 / 42.5 ps
   * - IR drop VDD / VSS
     - 2.14 / 1.92%
     - 2.14 / 1.92%
   * - Power on the workload, TT
     - 193.8 mW
     - 193.8 mW
   * - SLVT share
     - 12.61%
     - 12.61%
   * - crossings, clocks, sdc, constrained, exceptions
     - fail, error
     - pass

Every own check passed: clock report at SS, TT and FF in both modes
(insertion 343.5, 280.1 and 247.3 ps, skew 42.5, 40.7 and 41.8 ps),
equivalence of the final netlist with the RTL, scan shift through all 10,332
flops, the four-state check, Vt mix, floorplan, and each self-test on its
faulty input.

The setup miss has had three attempts, each from a different cause read in
the paths: the load bits moved by the predictor (s04, -21.2 to -17.2 ps),
delayed predictor clocks (r10, which broke the banks' hold) and the valid
bits by the predictor with the load-outcome flops held at their pins (r12,
worse in every class). It stays pending with its figure.

The ECO stage in s05
--------------------

The ECO stage ran beside the base sign-off. Its first routing call on the
s04 layout left two shorts after 20 rounds::

    violation type: Short
        srcs: net:_094659_ net:net53531
        bbox = (193.3330, 48.0000) - (193.5790, 48.0320) on Layer M6
    [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

Extraction refuses a layout with shorts, so the stage stopped, and the ECO
sign-off and its own checks did not run. ``make signoff`` therefore ended
with an error (the base sign-off's own verdict is OPEN). The ECO script now
routes again while markers remain, and then calls the finishing hook
(commit 4d7a024).

e02: the ECO on the s05 layout
------------------------------

e02 is ``make eco NUM_CORES=4`` of commit 4d7a024 on the routed database of
s05, as ``make signoff`` runs it, followed by the ECO's sign-off and own
checks. It is no clean-checkout run. The second routing call cleared the two
shorts::

    eco: 2 router markers left, routing call 2
    eco: 0 router markers left

The layout tool's figures at SS and FF on the flow's constraints and the
scaled rules, before and after three rounds of routed repair (the base
layout reads -20.7 ps at SS in the same view):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup swapped
     - Setup repaired
     - Hold swapped
     - Hold repaired
   * - SS
     - -137.7 ps
     - -99.8 ps
     - +13.2 ps
     - +13.0 ps
   * - FF
     - +193.8 ps
     - +196.9 ps
     - +3.0 ps
     - +5.1 ps

Slew and capacitance limits broken at the end of repair: 5 (14 after the
swaps).

Changed instances (``changed_instances.txt``, checked against both DEFs by
``eco-changes``): 12,403 in all, of which 7,104 BUFx2 to BUFx3, 5,060
INVxp33 to INVxp67, 158 SLVT scan flops to LVT of the same size, 7 HB1xp67
to HB2xp67, 70 resized and 4 added by repair. The start held 12,335 banned
instances. 7,117 grown cells were legalized with all others held, and their
12,556 nets routed again.

Own ECO checks (``make eco-checks``), all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - s05 base
     - e02 ECO
   * - Banned cells
     - 12,335
     - 0
   * - Clock insertion SS / TT / FF
     - 343.5 / 280.1 / 247.3 ps
     - 355.4 / 289.8 / 255.3 ps
   * - Clock skew SS / TT / FF
     - 42.5 / 40.7 / 41.8 ps
     - 45.7 / 44.5 / 45.1 ps
   * - Clock-pin slew TT
     - 40.4 ps
     - 42.8 ps
   * - SLVT share
     - 12.61%
     - 12.48%
   * - Floorplan check
     - 0 misses (placed DEF)
     - 0 misses (routed DEF, 68.2% utilization)
   * - Die, macros and pins against the frozen DEF
     - 
     - pass; its self-test fails on one macro moved a row

ECO sign-off. The first run of ``signoff run signoff/cuatrix_iq_eco.toml`` on
e02 passed lock, placement, design, size, grid, structure, bench, coverage,
macros, crossings, equiv, frozen and lvs. Then the build disk filled, and
power, ir, parasitics, slack, clocks, electrical and sdc ended in errors
(a bus error in the activity simulation's compile, timing sessions with no
output). Old trial builds were removed and the run was repeated on the same
database. Its lines::

    FAIL  electrical   11 of 13 items passed, 2519 s
        fail slew/func/SS: 5 pins over; worst _143319_/A1 0.3832 ns (at most 0.32)
        fail slew/shift/SS: 5 pins over; worst _143319_/A1 0.3832 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 2533 s
        fail setup/func/SS: -0.079626 ns (at least 0), u_head.wk_preg_q[13]$_DFF_P_/QN
        to u_head.board[106]$_SDFF_PP1_/D; 260 of 22104 endpoints miss, by 4.597 ns in all
    PASS  frozen, lvs, parasitics, corners, gatesim, power, rtl, drc, ir, routing, mutants

Setup at SS costs 62.4 ps over the base (-17.2 to -79.6 ps by sign-off), and
the worst path moves from the predictor enables to the head's scoreboard
compares, the class with the long detours. Three rounds of routed repair
were not enough: the layout tool's figure went from -137.7 to -99.8 ps, and
5 slew limits stayed broken at SS. Hold, the other corners and shift mode
pass (setup +114.8 ps TT and +199.4 ps FF, hold +2.6 ps FF, drop 2.15%,
power 196.3 mW). Clocks, sdc, constrained and exceptions passed after 114
minutes, and the verdict was::

    SIGNOFF FAIL cuatrix_iq_eco (not signed off): 27 passed; failed:
    electrical; open: slack

The slew misses are not on the pending list, so they fail the level. The
next ECO run needs a repair of slew and capacitance at SS after the routed
rounds, and more setup than three rounds find.

Not run: a clean-checkout ``make signoff`` with the mended ECO script, and
``make handoff-eco``, which needs the ECO sign-off record. The base
hand-off views were built from s05 (``make handoff-base``).
