s12: release 1.6
================

Release 1.6 repairs the in-group case of the light-load rule of Cuatrix-IQ
interface, Readiness and issue, for every pair of lanes up to four apart,
and takes the block through a new layout, the kit-update ECO on the new
frozen database and sign-off of both levels at the same limits. The RTL
differs from release 1.5 only in RT's choice of in-group paths (commit
5d9d454, trial u6 of ``runs/u1-u6-in-group-paths-and-allocator-rounds.rst``).
ROW, the allocator and the predictor are unchanged.

The repair
----------

RT kept, for two lanes three or more apart, the longest valid chain with
every load at ``HIT_LAT`` and the longest at ``MISS_DIST``, and ROW took the
longer of the two with the predictor's answers. A chain that is longest only
with the answers mixed was lost. Latencies are not negative, so the longest
chain is one that no other valid chain contains, and each lane has at most
two in-group producers, so lanes up to four apart have at most two such
chains. RT now keeps those two, the highest and the lowest by number, and
ROW's compare of the two is exact there. Lanes 0 and 5 can have four; where
they have more than two, RT keeps the hit and miss choices as before.

The bench's ``chains`` run now ends with ``mixed_chains`` (lane 4 of such a
group, in cycle 612 against 621 on release 1.5) and ``mixed_next_group``
(the case with a consumer in the next group: G in d + 45 against d + 37 on
release 1.5), and both pass. What the choice still misses is
``mixed_chains_five`` in ``make bench-misses``: lanes 0 and 5 joined by four
chains through a predicted miss and a predicted hit, where lane 5 is placed
19 cycles after lane 0 where 38 is right, holds the head, and lanes 3 and 4
appear two cycles late.

The allocator's miss stands. The bench's ``two_reader_rows`` (24 cases, in
``make bench-misses``) fails at ``SLOTS`` = 6 on this release as on 1.5 and
passes at 12, and ``make alloc-rule`` counts the same 385 ops in 216,886 at
``SLOTS`` = 6. The trials a1 to a5 of the record above found no exact
allocator within the one-cycle loop.

Run s12
-------

s12 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of commit df47aae
in a fresh clone with an empty build folder, started at 09:11. Synthesis
gave 105,385 cells (104,770 for release 1.5). The tree clocked its latest
register at 327.0 ps, and the predictor banks' tap came 9.3 ps later than
its aim::

    cts: latest register clocked at 327.0 ps
    cts: bank buffer tapped from clknet_leaf_2_clk_trunk_net_1, banks clocked at 312.3 ps

The router left 0 violations, and the routed cells take 71.9% of the core
(66.3% placed).

The base's sign-off ran until 11:08::

    PASS  slack        36 of 36 items passed, 1761 s
    PASS  mutants      2 of 2 items passed, 2659 s
    PASS  sdc          21 of 21 items passed, 5766 s
    figures: ... synth_cells=1.0538e+05 ... power_mw=195.95 period_ns=0.952
             setup_slack_ns=0.010629 hold_slack_ns=0.002134 ...
    SIGNOFF PASS cuatrix_iq: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

Setup at SS is +10.6 ps, on the bank reads (TT +55.5, FF +77.6 ps, shift
mode +4.53 ns), and hold +9.2, +6.9 and +2.1 ps at SS, TT and FF. Worst
setup at SS by class of end, timed on sign-off's layout and SS parasitics
with OpenROAD and the functional SDC (``scripts/setup_classes.tcl``, not part
of sign-off):

.. list-table::
   :header-rows: 1

   * - Class
     - s11 (release 1.5)
     - s12
   * - Bank reads to ``u_lpred.row_pred_miss``
     - +15.8
     - +10.6
   * - ROW, to ``u_rtt.write_stamp``
     - +38.2
     - +51.9
   * - ROW, to ``u_rowcalc`` registers
     - not measured
     - +55.0
   * - Allocator
     - +54.5
     - +54.7
   * - RT's registers
     - not measured
     - +75.2
   * - Table reads
     - not measured
     - +78.6
   * - Head
     - not measured
     - +73.9

Every class but the bank reads keeps the 48 ps aimed at for the kit update.
The bank reads lost 5.2 ps against release 1.5 by the banks' tap, whose
candidates all measured later than the estimate that ranks them (the
nearest came 9.3 ps after the aim), not by the RTL, which is unchanged on
that path.

Coverage is 99.7% of lines and 98.9% of branches. One new branch is never
taken in the sign-off bench: RT's fall-back to the hit and miss choices for
lanes 0 and 5 with more than two chains (``rtl/iq_dispatch.sv`` line 291),
which ``mixed_chains_five`` reaches outside sign-off. Mutants are 28 of 30
and 18 of 20 of control, with the same four survivors as release 1.5 (draws
2, 19, 94 and 99, argued equivalent at the ports in
``runs/s11-release-1.5.rst``; not proved by a formal tool). Every own check
passes: equivalence of the final netlist with the RTL, scan shift through
16 chains of 10,935 flops, the four-state check, SLVT 19.97%, and the clock
report (SS insertion 332.1 ps, skew 47.5 ps, clock-pin slew 38.8 ps, 28.5 ps
at TT).

The ECO on s12
--------------

The kit-update ECO ran beside the base's sign-off (layout tool's figures)::

    eco: swapped slow setup -0.2 hold 12.8
    eco: repaired slow setup -0.2 hold 12.8
    eco: repaired fast setup 72.5 hold 5.5
    eco: changed instances swapped 8658, resized 115, added 1, removed 0

Its repair could not close the last 0.2 ps on the bank reads (one end,
``u_lpred.row_pred_miss[1]``), where the layout tool's extraction reads
less than sign-off's: in s07 and s08 the ECO stage read 2.0 and 7.3 ps where
sign-off read 6.6 and 14.4 ps. The ECO's sign-off ran from 11:08 to
12:19::

    PASS  slack        36 of 36 items passed, 1338 s
    PASS  sdc          21 of 21 items passed, 4223 s
    figures: ... power_mw=197.81 period_ns=0.952 setup_slack_ns=0.003598
             hold_slack_ns=0.002427 ...
    SIGNOFF PASS cuatrix_iq_eco: 29 passed; not applicable: antenna,
             rebuilt, levels, faults, record

Setup at SS is +3.6 ps on the bank reads (TT +52.1, FF +74.4 ps, shift mode
+4.53 ns), and hold +10.9, +11.7 and +2.4 ps at SS, TT and FF. By class, as
for the base: ROW +21.6 ps (release 1.5: +20.2), the allocator +19.3 ps, RT's
registers +32.2 ps, the table reads +42.8 ps and the head +53.2 ps.
The ECO changed 8,774 instances (8,658 banned cells swapped, 115 resized, 1
added) and left 0 banned cells, with the die, the 20 macros and the 1,748
pins as in the frozen layout. Its clock report reads 341.0 ps of insertion
delay and 50.9 ps of skew at SS, and SLVT is 19.96%. Of its own checks only
the floorplan check on the routed ECO DEF misses, on utilization::

    MISS  utilization 72.0%, outside 50 to 70%

so ``make signoff`` ended with status 2, as in s10 and s11 (72.2%).

Hand-off
--------

``make handoff-base`` and ``make handoff-eco`` ran in the same clone after
each level's sign-off. The base's views pass their check::

    handoff check: minimum period of clk SS 938.7, TT 847.0, FF 801.5 ps,
    within the 952.0 ps of signoff/cuatrix_iq.limits.toml

The ECO's do not::

    handoff: SS model and parasitics written, setup 0.8 ps, hold -7.3 ps
    handoff: SS register paths of clk need 952.4 ps
    MISS  cuatrix_iq_SS.lib: minimum period of clk is 952.4 ps, above the
          952.0 ps of the sign-off limits

The hand-off session times the ECO layout with its own extraction at the
kit update's rules and reads 2.8 ps less setup at SS than sign-off, on the
bank reads, and the model's period follows its register paths (TT 853.3 and
FF 807.1 ps pass). In s11 the ECO's model gave 941.7 ps on +8.1 ps of
sign-off slack. The miss is listed (``handoff_eco_period``); it rests on the
bank reads' margin, which this release's tree cut by 5.2 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s11 (release 1.5)
     - s12 (release 1.6)
   * - Synthesized cells
     - 104,770
     - 105,385
   * - Base setup at SS, bank reads
     - +15.8 ps
     - +10.6 ps
   * - Base setup at SS, every other class
     - +38.2 ps (ROW)
     - +51.9 ps (ROW)
   * - Base hold, worst corner
     - +7.6 ps
     - +2.1 ps
   * - ECO setup at SS
     - +8.1 ps
     - +3.6 ps
   * - ECO routed utilization
     - 72.2%
     - 72.0%
   * - ECO SS model, ``clk``
     - 941.7 ps
     - 952.4 ps (check fails)
   * - In-group chains through mixed loads
     - missed (``mixed_chains``)
     - placed exactly, but for lanes 0 and 5 with three or more paths
   * - Allocator rule at ``SLOTS`` = 6
     - 385 ops in 216,886
     - the same

What was not run: the own timing by class is not part of sign-off, and the
``two_reader_rows`` and ``mixed_chains_five`` runs stand outside it.
