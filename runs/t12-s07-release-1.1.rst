t12 and s07: the area of the repairs, and release 1.1's sign-off run
=====================================================================

After t10, release 1.1's base met setup at SS with +12.4 ps, and its ECO with
+9.2 ps, by partial sign-off runs, but the ECO's own floorplan check read
71.0% utilization against its 50 to 70%. t12 and the first two sign-off
runs of this round looked for that area without losing the slack, and s07
is the whole sign-off run of the result.

Where the area went
-------------------

t10's routed cells took 23,058 um2 of the 32,675 um2 core (70.6%), its
placed cells 21,195 um2 (64.9%). The 1,863 um2 between them, by our own
count on the two databases:

.. list-table:: t10, placed and routed (um2)
   :header-rows: 1

   * - Cells
     - Placed
     - Routed
   * - Logic, resized by the repairs
     - 14,017
     - 14,935
   * - Buffers of the repairs
     - 1,336
     - 1,666
   * - Hold buffers (5,617)
     - 
     - 439
   * - Clock tree
     - 
     - 177
   * - Macros, taps and the rest
     - 5,843
     - 5,841

The kit update then swaps each BUFx2 for a BUFx3 and each HB1xp67 for an
HB2xp67, a site more each, which is most of the ECO's 0.4 points.

t12: slack beyond the target given back
---------------------------------------

t12 started from t11's placement (this state's) and told the repairs to
give the slack beyond their target back for area (``-spend_slack`` of the
layout tool, ``tools/repair_price.tcl``). The routed cells took 70.1% of the
core, and the router's repair ended with 0 ends missing and a worst slack
of +7.7 ps (t10: +7.3). But the kit-update ECO on it ended 12.3 ps short
(5 ends, the layout tool's extraction), where t10's met by 1.6 ps::

    eco: swapped slow setup -20.2 hold 22.2
    eco: repaired slow setup -12.3 hold 22.8
    -12.4  u_rowcalc.prev_stamp[29] -> u_rowcalc.alloc_target[35]

and its floorplan check still read 70.5%. The setting was taken back
(commit 92f9c09). t12's hold repair had put in 5,651 buffers, 2,315 of them
driving another hold buffer: 3,294 BUFx2 (banned by the kit update), 1,036
BUFx4, 690 HB2xp67 and 630 HB1xp67.

s07a: delay cells for hold, freed for the whole flow
----------------------------------------------------

The platform's ``*xp*`` pattern bars the delay cells HB2xp67 to HB4xp67
with the weak logic cells. At FF HB4xp67 gives 4.8 ps of delay a site, and
BUFx2 2.6. Commit 86026f5 freed them for the whole layout, and its clean
``make signoff`` (s07a) was stopped once its flow had routed:

* Hold buffers fell from 5,651 to 3,521 (1,558 BUFx2, 1,367 HB2xp67, 535
  HB3xp67, 58 HB4xp67) and the routed cells to 69.5% of the core.
* The placement's repair took other buffers too (87 in 87 nets, against 88
  in 82), which moved cells and so the tree. The bank buffer took another
  tap (``clknet_leaf_2_clk_trunk_net_1``, 312.6 ps by the estimate after
  the tree, aim 304.4), and the predictor's latency registers came out
  early in the tree. The routed bank reads missed::

      u_lpred.g_bank[0].u_sram.u_macro/rd_out[1] -> u_lpred.row_pred_lat[8]
      bank clock 293.9 ps (late), latency register 257.2 ps (early)
      slack -13.5 ps, 29 ends miss (router's repair)

  The own clock report read 333.9 ps of insertion and 54.1 ps of skew at
  SS, with the banks the earliest sinks, so the skew limit left them no
  room to move earlier.

Commit 461e707 frees the delay cells only for the repairs from the tree
on, so the placement and the bank tap stay those of t10 and t12. A second
clean run of that commit (s07b) was stopped in placement once t12's ECO had
shown the cost of spending the slack.

s07: release 1.1 from a clean checkout
--------------------------------------

s07 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit 92f9c09 with an empty ``build/``. Its placement and bank tap are
those of t10 (the bank buffer on ``clknet_1_0__f_clk_trunk_net_1``, banks at
305.5 ps by the estimate after the tree), and the hold repair after the
tree took 1,756 buffers where t10's took 3,147. The router's repair ended
with 0 ends missing and a worst slack of +3.2 ps (t10: +7.3).

The base ended in SIGNOFF PASS, the first of this design::

    PASS  slack        36 of 36 items passed, 2094 s
    figures: ... cell_area_um2=17174 ... power_mw=194.24 period_ns=0.952
             setup_slack_ns=0.007594 hold_slack_ns=0.007385 ...
    SIGNOFF PASS cuatrix_iq: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

.. list-table:: Base at SS by sign-off (ps), classes of start and end register
   :header-rows: 1

   * - Class
     - t10 (partial run)
     - s07
   * - Bank data to ``row_pred_lat``
     - +12.4
     - +7.6
   * - ``wait_bank`` to the banks' ``ce_in``
     - +59.7
     - +28.0
   * - ``row_src_stamp`` to ``alloc_target``
     - +27.2
     - +35.1
   * - ``row_pred_lat`` to ``write_stamp``
     - +43.4
     - +38.0
   * - ``disp_valid`` to ``read_word``
     - +31.5
     - +40.7
   * - Head's ``entry_ready`` to the scoreboard
     - +82.8
     - +63.0

Hold is +7.4 ps at FF, +16.3 at TT and +27.4 at SS; TT setup is +55.8 ps
and FF +76.1, since the banks' typical-only view gives the same read time at
every corner while the tree gets faster. Every own check of the base
passes: equivalence (148 s), scan shift (16 chains of 10,904 flops in 850
cycles), the four-state check, the Vt mix (14.58% SLVT), the floorplan
check on the placed design, the clock report and every self-test:

.. list-table:: Own clock report of s07 (ps)
   :header-rows: 1

   * - Corner
     - Insertion
     - Earliest
     - Skew
     - Slew
   * - SS
     - 339.2
     - 292.0
     - 47.2
     - 37.4
   * - TT
     - 274.2
     - 228.8
     - 45.5
     - 29.7
   * - FF
     - 240.7
     - 195.1
     - 45.6
     - 28.5

The routed cells take 70.4% of the core (23,007 um2, of which 324 um2 are
4,225 hold cells: 2,162 BUFx2, 417 BUFx4, 595 HB1xp67, 408 HB2xp67, 456
HB3xp67 and 185 HB4xp67). The delay cells saved 115 um2 of hold cells
against t10, but the repairs took 145 um2 more elsewhere, so the routed
utilization fell only from 70.6% to 70.4%. The layout tool's hold repair
still took HB1xp67, which the flow bars, in 595 places.

``make handoff-base`` on s07 wrote every view and passed its check (1,746
signal ports agree in the LEF, the three models and both netlists). Its
model sessions read setup +4.3, +53.2 and +74.4 ps and hold +19.0, +14.1
and +7.1 ps at SS, TT and FF, and its SDC session of ``func`` +3.3 and
+27.7 ps; no model session misses hold now (release 1.0's missed by 9.9 ps
at SS). The SS model's minimum period is 989.2 ps, although its own session
meets 952 ps and ``report_clock_min_period`` on the same layout reads
945.3 ps; that figure of the model is not explained yet.

The ECO on s07
--------------

The ECO stage ran on s07's routed database (layout tool's figures)::

    eco: swapped slow setup -22.1 hold 33.8
    eco: repaired slow setup 2.0 hold 33.8
    eco: changed instances swapped 11303, resized 239, added 317, removed 0

It swapped 5,843 BUFx2 for BUFx3, 4,748 INVxp33 for INVxp67, 639 HB1xp67
for HB2xp67 and 99 SLVT scan flops for LVT, and left no router marker.
Its sign-off ended in SIGNOFF PASS as well::

    PASS  slack        36 of 36 items passed, 1662 s
    PASS  frozen       5 of 5 items passed, 954 s
    SIGNOFF PASS cuatrix_iq_eco: 29 passed; not applicable: antenna,
             rebuilt, levels, faults, record

Setup at SS is +6.6 ps on the same bank path (TT +54.4, FF +74.8 ps), hold
+7.6 ps at FF, electrical passes, IR drop is 2.14% on VDD and 1.91% on VSS,
and the power on the workload 196.3 mW at TT. The ECO's own checks pass on
banned cells (0 of 245,491), changes (11,859 instances), the frozen die,
macros and pins, the clock report (349.2 and 51.4 ps at SS, 282.3 and 47.3
at TT, 247.7 and 47.6 at FF) and the Vt mix (14.47% SLVT), with every
self-test, and the floorplan check on the routed ECO DEF misses on one
item::

    MISS  utilization 70.8%, outside 50 to 70%

so ``make signoff`` ended with status 2 after 3 hours 11 minutes (17:05 to
20:16). ``make handoff-eco`` then wrote the ECO views and passed its check;
its model sessions read setup +3.0, +51.6 and +73.0 ps and hold +17.2,
+16.1 and +7.3 ps at SS, TT and FF.

What the kit update cost, by end register (sign-off at SS, ps):

.. list-table::
   :header-rows: 1

   * - End registers
     - Base
     - ECO
     - Cost
   * - ``u_lpred.row_pred_lat`` (bank read data)
     - +7.6
     - +6.6
     - 1.0
   * - Predictor banks' ``ce_in``
     - +28.0
     - +15.3
     - 12.7
   * - ``u_lpred.read_word`` (from the ports)
     - +40.7
     - +16.2
     - 24.5
   * - ``u_rowcalc.alloc_target``
     - +35.1
     - +18.9
     - 16.2
   * - ``u_rowcalc.prev_stamp``
     - +42.7
     - +19.4
     - 23.2
   * - ``u_rtt.write_stamp``
     - +38.0
     - +19.7
     - 18.3
   * - ``u_alloc.ins_row``
     - +66.3
     - +23.7
     - 42.6
   * - ``u_head.board``
     - +63.0
     - +31.2
     - 31.8
   * - ``u_head.entry_ready``
     - +61.9
     - +33.3
     - 28.5

The bank's read path lost 1 ps, since its time is the macro's and its wires
are short. The classes whose time is wire and fan-out (the allocator's row
select, the scoreboard, the port paths into the predictor) lost 24 to 43 ps.
In the layout tool's view the swaps with the new capacitance took the worst
from +3.2 to -22.1 ps, and the repair brought it back to +2.0 ps.

To split the cost, the ECO's database was also timed on the old kit's
libraries and extraction rules (its swapped, moved and repaired cells with
the old wire capacitance), in our own sessions at SS with the flow's
constraints. These read lower than sign-off, so only the differences count:

.. list-table:: Own timing at SS by end register (ps)
   :header-rows: 1

   * - End registers
     - Base
     - ECO cells, old capacitance
     - ECO cells, new capacitance
     - Cells
     - Capacitance
   * - ``u_lpred.read_word``
     - +26.4
     - +9.4
     - +0.3
     - 17.0
     - 9.1
   * - ``u_lpred.row_pred_lat``
     - +3.3
     - +3.3
     - +2.0
     - 0.0
     - 1.3
   * - Predictor banks' ``ce_in``
     - +17.8
     - +11.1
     - +4.9
     - 6.7
     - 6.2
   * - ``u_rowcalc.alloc_target``
     - +25.6
     - +17.4
     - +5.6
     - 8.2
     - 11.8
   * - ``u_rowcalc.prev_stamp``
     - +30.4
     - +17.5
     - +5.6
     - 12.9
     - 11.9
   * - ``u_rtt.write_stamp``
     - +26.1
     - +18.0
     - +5.9
     - 8.1
     - 12.1
   * - ``u_alloc.ins_row``
     - +59.0
     - +31.3
     - +16.7
     - 27.7
     - 14.6
   * - ``u_head.board``
     - +54.2
     - +37.5
     - +18.6
     - 16.7
     - 18.9

The swapped cells (a BUFx3 or INVxp67 for each banned cell, legalized a site
wider, with the repair after them) and the new wire capacitance cost about
the same on most classes, 7 to 28 ps and 6 to 19 ps. The port paths into the
predictor's word registers lost 17.0 ps to the cells and 9.1 ps to the
capacitance; which cells on them cost most was not traced.

Of the 40 worst ECO paths by our own timing on
sign-off's wires, the data side of the five worst (the bank reads) is SLVT
throughout but for the capturing flops (LVT), and over all 40 the cells are
344 SLVT, 77 RVT and 39 LVT, so a threshold swap has little left to give
there. SLVT is 14.47% of the ECO's instances against the limit of 32%.

What is left
------------

Both levels pass the sign-off command in one clean-checkout run. Two own
items stay open, each after three attempts (``signoff/pending``):

* The ECO's floorplan check reads 70.8% utilization against its 70%. The
  repairs to 60 and 65 ps of setup margin and the hold cells at the macro
  pins take about 5.5 points of core after placement. The one setting that
  came under 70% in the ECO (t12's, 70.5% was its best figure there) cost
  the ECO its setup.
* The base keeps +7.6 ps for the kit update, against the 48 ps aimed at; the
  update then cost 1.0 ps on that class and 13 to 43 ps on the others, so the
  ECO still met setup by 6.6 ps. The bank read's half cycle bounds it, and
  the next step is RTL (the latency select out of that half cycle).

``signoff run --release`` on ``cuatrix_iq_eco``, at the release commit
(a3101ad) on s07's build, ended in SIGNOFF PASS in 70 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cuatrix_iq_eco: 30 passed; not applicable: antenna,
             rebuilt, levels, faults

``signoff run --release`` on ``cuatrix_iq``, in the same way, ended in SIGNOFF PASS in 85 minutes (29 checks passed).

The five mutants that survive
the locked bench are listed in the record of t01 to t11; they are the same
in s07.
