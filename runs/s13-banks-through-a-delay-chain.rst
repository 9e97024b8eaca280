s13: the banks' clock through a chain from an upper tap
======================================================

Run s13 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of commit
b7231e7 in a clone, with the ECO stage made again by hand on the run's own
base before the ECO's sign-off (the clone still held s13a's ECO, see below).
Its RTL is release 1.6's (commit 6d145d5 reverts the four-chain repair of
run s13a). Only the banks' clock changed:

- the taps tried for the banks' buffer are ranked by the delays measured on
  the taps tried before (commit 9af2219), each with three sizes of the
  buffer (8d4dfe1);
- the aim is the predictor's mean less 30 ps, but no earlier than the
  earliest register and no more than 44 ps ahead of the latest (was 24 ps,
  8d4dfe1);
- where the kept tap comes more than 6 ps after the aim, the latest tap
  measured ahead of it feeds the banks' buffer through a chain of up to six
  BUFx12f buffers (b7231e7).

The tree, from the tree step's log::

    cts: registers clocked from 61.3 to 327.0 ps, predictor's mean 312.7 ps
    cts: bank buffer BUFx16f_ASAP7_75t_SL tapped from clknet_leaf_2_clk_trunk_net_1,
         banks clocked at 308.8 ps
    cts: bank buffer on clknet_0_clk_trunk_net_0 through 3 delay buffers:
         banks clocked at 271.1 ps, aim 283.0 ps
    cts: bank buffer on clknet_0_clk_trunk_net_0 through 4 delay buffers:
         banks clocked at 287.4 ps, aim 283.0 ps
    cts: banks clocked at 287.4 ps through 4 delay buffers

The earliest register, at 61.3 ps, is not on the tree's leaves, so that
bound did not act.

Verdicts
--------

- ``cuatrix_iq``: SIGNOFF PASS, 28 passed (sdc 3,980 s), 105,385
  synthesized cells as in release 1.6.
- ``cuatrix_iq_eco``: SIGNOFF PASS, 29 passed, on an ECO of 8,752 changed
  instances (8,172 swapped, 564 resized, 16 added) and 0 banned cells left.
  Its own checks fail on the floorplan check's utilization (72.2% against
  70%, as 72.0% in s12) and on the clock report (70.0 ps of skew at SS,
  59.8 ps TT, 53.0 ps FF).
- Own checks of the base: every check and self-test passes but the clock
  report at SS::

      mode       sinks insertion  earliest      skew    slew  result
      func       10883     341.1     276.6      64.5    42.8  over: skew

  TT reads 55.4 ps and FF 49.0 ps of skew. The banks are the earliest sinks
  at 276.6 ps, 10.8 ps earlier routed than the tree's estimate, and the
  latest register came at 341.1 ps against 327.0 ps estimated, so the 44 ps
  of room left 4.5 ps too little for the requirements' 60 ps.
- ``make handoff-base`` passes: ``clk`` 916.3 ps SS, 798.2 TT, 752.5 FF
  (s12: 938.7, 847.0, 801.5).
- ``make handoff-eco`` passes: ``clk`` 932.7 ps SS, 802.0 TT, 758.6 FF
  (s12: 952.4, 853.3 and 807.1, which failed on SS).
- make signoff ended with status 1 (own checks) after both verdicts.

Figures
-------

Setup and hold from sign-off's reports; classes timed with OpenROAD on
sign-off's DEF and SS parasitics (``scripts/setup_classes.tcl``'s classes
and the flops to the banks).

.. list-table:: Base, SS unless named (ps)
   :header-rows: 1

   * - Figure
     - s12 (release 1.6)
     - s13
   * - Setup SS, TT, FF
     - +10.6, +55.5, +77.6
     - +33.8, +78.0, +100.6
   * - Hold SS, TT, FF (functional mode)
     - +9.2, +6.9, +2.1
     - +22.4, +13.0, +7.7
   * - Bank reads to ``u_lpred.row_pred_miss``
     - +10.6
     - +33.8
   * - Flops to the banks
     - +81.6
     - +54.6
   * - ROW, to ``u_rtt.write_stamp``
     - +51.9
     - +42.7
   * - ROW, to ``u_rowcalc`` registers
     - +55.0
     - +45.7
   * - Allocator
     - +54.7
     - +46.6
   * - RT's registers
     - +75.2
     - +75.0
   * - Table reads
     - +78.6
     - +82.6
   * - Head
     - +73.9
     - +72.6
   * - Clock skew (own clock report)
     - 47.5
     - 64.5, over 60
   * - Power on the workload, TT (mW)
     - 195.95
     - 196.12
   * - Routed DEF, cells, taps and macros over the core (own count)
     - 71.8%
     - 72.0%

The banks were clocked 25 ps earlier than in s12 and the bank reads gained
23.2 ps. The tree's edit also changed every later step, and ROW and the
allocator lost 8 to 9 ps: ROW's worst path has a data path of 820.0 ps
against 811.7 ps in s12, with 40.0 ps of clock skew against it where s12's
had 46.1 ps, so the classes fell below the 48 ps that s12 kept.

.. list-table:: ECO level, SS unless named (ps)
   :header-rows: 1

   * - Figure
     - s12 (release 1.6)
     - s13
   * - Setup SS, TT, FF
     - +3.6, +52.1, +74.4
     - +28.5, +76.2, +97.4
   * - Hold SS, TT, FF (functional mode)
     - +10.9, +11.7, +2.4
     - +22.7, +12.9, +6.6
   * - Clock skew at SS (own clock report)
     - 50.9
     - 70.0, over 60
   * - Floorplan check's utilization of the routed DEF
     - 72.0%
     - 72.2%
   * - Power on the workload, TT (mW)
     - 197.8
     - 197.93

Why s13 is not a release
------------------------

The clock skew of 64.5 ps at SS breaks the requirements' limit of 60 ps,
which release 1.6 meets, and ROW and the allocator fall below the 48 ps that
release 1.6 kept on every class but the bank reads. Release 1.6 stays the
release, and the flow of main goes back to release 1.6's tap (the commits of
s13's flow stay in history; ``git checkout b7231e7`` runs it). The next step
is the same chain aimed about 34 ps ahead of the latest register, near 293
to 297 ps in this tree, for a skew of about 55 ps. Its steps of 16 ps (271.1
and 287.4 ps for three and four buffers) are too coarse for that aim, so
the chain's last buffer would need the three sizes that the banks' buffer
is tried with, or a slower cell.

s13a's ECO
----------

make signoff gives make ``-o`` for the base database, and the ECO rule named
that database by date, so a build folder that held an ECO of an earlier base
kept it: the clone of s13 still held s13a's ECO after the new base was
routed. The ECO stage was made again by hand (``make eco NUM_CORES=4``,
four minutes, 8,172 swapped, 564 resized and 16 added instances) before the
ECO's sign-off started, and commit 77fe83e makes the ECO depend on the hashes
of the base database and its SDC.
