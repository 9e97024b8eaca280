r13 and e03: more routed repair rounds, and period priced over area
====================================================================

Both runs change only the routed repair, in the base flow (r13) and in the
kit-update ECO (e03). Each starts from the s05 layout, which the release
run s06 repeats exactly.

Cause read in the logs
----------------------

In s05 the routed repair of the base ended 20.7 ps short at SS in the layout
tool's view, with the message that all rounds were made and more rounds
would give more (RCX-0970). Its third round had gained 27 ps. Every repair
step stopped where its area cost more than the price of period, which the
tool gave as 1.9 to 2.2% of area for 1% of period, its default, with
8,700 um2 of rows still free (RSZ-9933). The make variable that was meant to
raise that price had not reached the tool (see ``tools/README.rst``).

The ECO run e02 ended the same way: three rounds, all spent, setup 99.8 ps
short at SS in the tool's view and 5 pins still past their slew limit, the
14 of the swaps less 9.

Change
------

Both repair hooks now set ``set_opt_config -area_per_period 20`` and run
``repair_routed_timing -rounds 10 -more_rounds -all_gains`` (commit
7402696). The extra rounds of ``-more_rounds`` include rounds for broken
limits and for a closing miss.

r13: the base flow
------------------

r13 copied s05's build and ran the route stage again with the new hook
(``make route NUM_CORES=4``, then ``make gds NUM_CORES=2``), on the s05
database after the tree. It ran at 4 threads where the release runs use 8;
the routed repair started from the same figure as s05 (-47.780 ps). The
tool's price message now reads 18.5% of area for 1% of period, so the
setting took effect.

.. list-table:: Routed repair at SS, layout tool's view (ps)
   :header-rows: 1

   * - Round
     - s05 (3 rounds)
     - r13
   * - Start
     - -47.8
     - -47.8
   * - 1
     - -47.8 (kept)
     - -22.0 (kept)
   * - 2
     - -49.7 (undone)
     - -15.9 (kept)
   * - 3
     - -20.7 (kept)
     - -15.9 (kept)
   * - 4, 5
     -
     - undone, too little gain
   * - End: worst / total
     - -20.7 / -921
     - -15.8 / -396

The remaining misses are the predictor banks' inputs: the enables and
addresses from ``disp_valid`` and ``disp_uop``. The worst, bank 3's enable
from ``disp_valid[5]``, reads in the tool's path report 380 ps of input
delay, 313 ps of logic, 85 ps of buffers and 61 ps of wire over 125 um
(a 1.63 times detour), against a bank clock 46.8 ps early and the macro's
50 ps setup. That is the cause listed in ``signoff/pending``; more repair
shrinks it but does not close it. The drop of r13's own final report is
1.89% on VDD and 1.74% on VSS.

e03: the ECO on the s05 layout
------------------------------

e03 is ``make eco NUM_CORES=4`` of the new hook on s05's routed database,
as ``make signoff`` runs it. The swaps and the first routing are those of
e02 (two markers after the first call, none after the second).

.. list-table:: ECO at the new capacitance, layout tool's view
   :header-rows: 1

   * - Figure
     - e02
     - e03
   * - Setup SS, swapped
     - -137.7 ps
     - -137.7 ps
   * - Setup SS, repaired
     - -99.8 ps
     - -57.3 ps
   * - Setup FF, repaired
     - +196.9 ps
     - +196.0 ps
   * - Hold SS / FF, repaired
     - +13.0 / +5.1 ps
     - +13.2 / +5.1 ps
   * - Pins past a slew or load limit
     - 5 (14 after the swaps)
     - 0
   * - Rounds kept
     - 1 to 3
     - 1 to 3, 5 to 8 and 10; 9, 11 and 12 undone for too little gain
   * - Changed instances
     - 12,403 (70 resized)
     - 12,449 (119 resized)

e04: the new ECO script on r13's layout
---------------------------------------

e04 is ``make eco NUM_CORES=4`` of commit 7402696's ECO script on r13's
routed database, that is the state after release 1.0 of both repairs. The
swaps found 12,405 banned cells, and three routing calls left 2 markers,
which the finishing hook cleared. In the tool's view setup at SS went from
-113.4 ps after the swaps to -66.6 ps after repair, FF to +190.6 ps, hold
+10.5 and +5.1 ps, and no pin was left past a limit; 12,429 instances
changed (12,398 swapped, 29 resized, 2 added). Every ECO own check passed:
0 banned, die, macros and pins as frozen, clock insertion 355.4, 289.8 and
255.3 ps at SS, TT and FF with skew 46.0, 44.5 and 45.0 ps, SLVT 12.47%, and
the floorplan check on the routed DEF. The own checks of the base (the
equivalence proof, scan shift, the four-state check) were not run on r13.

Sign-off of slack and electrical
--------------------------------

``signoff run --only slack,electrical`` on r13 (base) and e04 (ECO), each
with its own ``--out``, after s06 had ended. These are partial runs of one
or two checks on trial layouts, not sign-off of a release:

.. list-table::
   :header-rows: 1

   * - Figure
     - s06 base
     - r13
     - s06 ECO
     - e04
   * - Setup SS (func)
     - -17.2 ps, 47 endpoints
     - -14.7 ps, 36 endpoints
     - -79.6 ps, 260 endpoints
     - -64.5 ps, 220 endpoints
   * - Worst path
     - ``disp_valid[5]`` to bank 7's enable
     - ``disp_valid[5]`` to bank 3's enable
     - ``u_head.wk_preg_q[13]`` to the scoreboard
     - ``disp_valid[5]`` to bank 7's enable
   * - Hold (worst corner)
     - +1.0 ps
     - +1.0 ps
     - +2.6 ps
     - +2.1 ps
   * - electrical
     - pass
     - pass
     - 5 slew pins over at SS
     - pass: no pin over; the two pending slew rows are then stale

The layout tool's gain at SS (4.8 ps on the base) is 2.5 ps by sign-off, and
the setup miss at SS stays open at both levels. The ECO's slew misses are
mended by the extra rounds, and its worst path goes back to the predictor
enables of the base. The release run s06 uses the commit before this change.

r14: one delay buffer on each predictor bank's clock
----------------------------------------------------

The s06 setup report shows why the bank enables are late: the ports'
budget counts from the clock pin of a head register, which the tree reaches
at 320.1 ps at SS, and the banks are clocked at 281.4 ps, 38.7 ps before it.
r10 had put two delay buffers (about 50 ps) in front of each bank and broken
the banks' 50 ps hold. r14 put one BUFx4f (about 25 ps at SS) in front of
each bank's leaf buffer after the tree, in ``cts_done.tcl``, on commit
a797992 with r13's repair settings, and ran the flow from the tree at 8
threads on s06's placement.

.. list-table:: Setup at SS, layout tool's view (ps)
   :header-rows: 1

   * - Step
     - s06
     - r14
   * - After the tree
     - -105.2
     - -74.8
   * - After global routing
     - -44.4
     - -41.0 (worst end ``u_lpred.wait_tag[0]``)
   * - Start of routed repair
     - -47.8 (hold -2.8)
     - -128.3 (hold -7.3, 7 pins over limits)
   * - After routed repair
     - -20.7 (r13: -15.9)
     - -44.8, at bank 7's enable

Hold repair after the tree added 61 buffers where s06 needed 2, and the
routed repair ended at the bank enables again, 29 ps worse than r13. The
likely cause, as in r10 at twice the delay, is hold padding on the bank
inputs that the port paths share; the padded paths were not read in full. r14 is
not committed and was not signed off; it is the fifth attempt on the base
setup miss.
