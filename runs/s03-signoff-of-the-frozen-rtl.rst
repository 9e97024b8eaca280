Whole sign-off run of the frozen RTL (s03)
==========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 7f87262 (RTL frozen at 8294eda). It rebuilt everything from synthesis
to GDS (the same layout as r08, with the repair stage on the routed design
added), then ran ``signoff run signoff/cuatrix_iq.toml`` in full, both modes
at SS, TT and FF, and the own checks beside it. The flow took 37 minutes and
the sign-off command 88 minutes.

The verdict was::

    SIGNOFF FAIL cuatrix_iq (not signed off): 24 passed; failed: ir, drc, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: ../doc/layout.png
   :alt: Placed cells, macros and pins of the routed layout of s03

Failing lines by class
----------------------

*Timing.* One item, setup at SS in func mode::

    fail setup/func/SS: -0.021204 ns (at least 0), disp_uop[164] to
    u_lpred.g_bank[2].u_sram.u_macro/addr_in[3]; 98 of 22111 endpoints miss, by 0.7977 ns in all

The misses form a wall within 22 ps: the predictor's bank address from the
ports, the head's tag compares into its scoreboard, and ROW's stamps into
the ready-time table. Setup passes at TT (+124 ps) and FF (+201 ps), and
hold passes everywhere (+3.4 ps at FF, +4.9 ps at SS). Shift mode passes.

*Layout rules.* One rule of the deck, in the 76 windows that it ran::

    fail rule/M7.W.3: 549 of 'M7 horizontal width may not be an even integer multiple of
    its minimum width' at (223.56, 47.09) in cuatrix_iq, (227.88, 47.09) in cuatrix_iq ...

The markers stand 4.32 um apart on the M8 straps, at the M7 pads of the
M5 to M8 via stacks. They came with the 0.216 um M5 straps of this grid: the
0.12 um straps of r05 left none. Run r09 took 0.312 um straps: global
routing overflowed by 1,044 tracks (1,261 in s03), but detailed routing still
had 385 to 434 violations at its tenth iteration after 24 minutes, where s03
was clean in 9, so r09 was stopped and the grid stays as in s03.

*Stale pending rows.* ``ir`` and ``electrical`` failed only because their
rows in ``signoff/pending`` no longer had a miss under them: the drop is
2.14% (VDD) and 1.92% (VSS) against 3%, no pin is over its slew or
capacitance limit, and every port has a buffer. The hold rows went too.
``signoff/pending`` now holds what this run missed.

Passed
------

lock, design, size, placement, grid, structure, bench, coverage (100% of
lines and branches), macros, crossings, lvs, equiv, gatesim, power
(193.6 mW at TT on the workload), rtl, parasitics, corners, routing (0
router violations), mutants (29 of 30, control 19 of 20), exceptions,
clocks (a clock skew figure of 44 ps), constrained, sdc and goals
(6.0 issued a cycle). The run wrote its main figures to ``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in s03
   * - Clock report, SS / TT / FF
     - insertion 349.8 / 285.2 / 253.3 ps, skew 47.1 / 46.0 / 47.6 ps, clock-pin
       slew 41.2 / 28.1 / 24.4 ps: all within 380, 60 and (TT) 60 ps
   * - Equivalence, final netlist to RTL
     - pass (634 s)
   * - Scan shift, 16 chains
     - pass, 812 cycles at 10 ns
   * - Four-state check after reset
     - pass
   * - Vt mix
     - 12.98% SLVT against 32%
   * - Floorplan check
     - pass, utilization 67.6%, 24 supply pins a rail on M9
   * - Self-tests
     - scan shift, four-state, Vt mix, banned cells, clock report and
       floorplan fail on their bad inputs as they must. The equivalence
       self-test failed: the gate it turned, in the APB block, left the proof
       without an answer, which fails the check but names no register. The
       self-test now turns a gate before ``iss_valid`` (commit after s03) and
       passes on the s03 build.

``make signoff`` therefore ended with exit 2 for that self-test, after the
sign-off command had finished.

Next
----

In the order of what they gain: an M5 strap width that clears M7.W.3 and
routes (0.12 um with the present M8 and M9: the drop analysis of the placed
r06 reads 2.74/2.63% with them, against 2.00/1.88% for the s03 grid, which
sign-off read as 2.14/1.92%); setup at SS, where a 48 ps margin is also wanted for the
kit update (the predictor's address from the ports and the head's
scoreboard compares, at RTL freeze only by layout: placement of the
predictor logic under its pins, and the routed repair with all gains); then
the kit-update ECO.
