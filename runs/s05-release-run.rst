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
