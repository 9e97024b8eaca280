t13 and t14: scan order by clock leaf, and SLVT for the ECO's margin
=====================================================================

Release 1.1 (run s07) passed sign-off at both levels, but the ECO's own
floorplan check read 70.8% utilization against its 50 to 70%, and three
attempts on the repairs and the hold cells had not found the room without
losing the ECO's setup (``runs/t12-s07-release-1.1.rst``). These two trials
found it in the scan chains, and the setup that the first of them lost in the
threshold voltage. Both started from s07's placement (the flow's stamps let
the tree stage run again on s07's database), so the placement, the tree and
the bank tap are s07's. The figures marked "layout tool" are its own timing
on extracted wires; those marked "sign-off" come from ``signoff run --only
slack``.

Where the hold cells were
-------------------------

An own count on s07's routed database sorted the 4,225 hold cells (324 um2)
by the pin they end at:

.. list-table:: Hold cells of s07 by end pin
   :header-rows: 1

   * - End
     - Cells
     - um2
   * - Scan input, from the flop before it in the chain
     - 2,061
     - 153
   * - Inputs on paths from the input ports
     - 1,333
     - 109
   * - Other inputs
     - 776
     - 58
   * - Macro pins
     - 55
     - 4

Of the 9,750 shift paths that run from one flop to the next through hold
cells alone, 3,024 stayed within one leaf of the clock tree, and none of those needed a hold cell; every one of
the 2,061 cells on scan inputs stood on one of the 6,726 paths between two
leaves. The chains are stitched by location after the first global
placement, before the tree exists.

t13: chains ordered by leaf after the tree (commit fe9cbe4)
-----------------------------------------------------------

``flow/scripts/scan_reorder.tcl`` orders each chain, once the tree is built
and before the repair, so that the flops of one leaf follow each other. Each
chain keeps its flops, its length and both ends, and a flop that takes its
data from the flop before it stays behind it. On s07's tree, 9,588 of the
10,888 shift paths then stay within one leaf (3,392 before), and the
distances between neighbours in the chains sum to 32,766 um against 31,876. The tree and the bank tap came out
as in s07 (banks clocked at 305.5 ps by the estimate after the tree).

.. list-table:: s07 and t13, by stage
   :header-rows: 1

   * - Figure
     - s07
     - t13
   * - Hold ends and buffers after the tree
     - 1,240 and 1,756
     - 868 and 1,089
   * - Hold cells, routed
     - 4,225 (324 um2)
     - 3,339 (262 um2)
   * - Logic after the repairs, routed (um2)
     - 14,856
     - 14,585
   * - Routed cells over the core
     - 70.4%
     - 69.3%
   * - Routed repair's worst setup (layout tool)
     - +3.2 ps
     - +10.1 ps
   * - Setup and hold by sign-off (``--only slack``)
     - +7.6 and +7.4 ps
     - +16.5 and +9.9 ps

The kit-update ECO on t13 (t13e) left 69.6% of the core to cells by our own
count, but missed setup::

    eco: swapped slow setup -16.4 hold 33.5
    eco: repaired slow setup -10.8 hold 33.5
    -10.8  u_rowcalc.prev_stamp[31] -> u_rtt.write_stamp[22]
    -6.6   u_rowcalc.prev_stamp[29] -> u_rowcalc.prev_stamp[22]
    -3.6   u_rowcalc.prev_stamp[29] -> u_rowcalc.alloc_target[34]

The repair after the tree had spent less on ROW's stamp arithmetic than in
s07 (+0.61% of area on the ends within reach, against +1.20%): ROW's worst
paths from ``prev_stamp`` had +18.2 to +26.8 ps in the base (layout tool),
against +29.3 to +35.6 in s07, and the kit update costs ROW 17 to 28 ps. The worst base path held 250 ps
of LVT cells (two full adders, AO331x2, OA21x2, AOI22x1, OAI21x1). The ECO's
repair took back each of its rounds (RCX-0912, "it cost the worst end"),
and the same ECO with the layout tool's high effort ended at the same
-10.8 ps.

The ROW paths also run between branches of the tree that part at the
trunk: ``prev_stamp`` on a copy of ROW's clock gate 319 ps late, the
captures on another copy whose early arrival with the 5% derate is 264 ps,
with 16.8 ps of common path credited. Putting all six copies of that gate on
one leaf net was tried on s07's database after the tree (placement wires):
``prev_stamp`` gained 6.3 ps, ``alloc_target`` 0.8, and ``write_stamp`` lost
7.1, so that change was not taken.

t14: SLVT twins on the paths short of the margin (commit a30a417)
-----------------------------------------------------------------

``flow/scripts/vt_margin.tcl`` gives each logic cell on the worst 20 paths
to an end under a setup slack its SLVT twin, in rounds until a round changes
nothing. The twin has the same layout, so no cell moves and no wire changes.
Registers, clock cells and gates, delay cells and hold buffers keep their
threshold, and a twin that the kit has no timing view for is not taken.

* On t13's ECO database, at the ECO's 20 ps margin, the ECO's worst setup
  went from -10.8 to +7.8 ps in two rounds (layout tool), with ROW at +14.6
  to +25.6 ps after four; hold stayed at +33.5 ps (SS) and +12.4 ps (FF).
  Run as a step of the ECO ahead of its repair on t13's base (t13v), it took
  944 cells and gave the same +7.8 ps, with 9,392 swapped and 944 resized
  instances and no cell added.
* On s07's routed base at 60 ps, it gained ROW 5 to 8 ps and
  ``u_lpred.read_word`` 27 ps; the worst class, the bank reads, has SLVT
  cells already.

t14 runs it in the base after detailed routing at 60 ps, ahead of the
routed repair, and in the ECO at 20 ps, ahead of the ECO's repair:

::

    vt: round 1, 347 ends under 60 ps at slow, 2032 cells to SLVT
    vt: round 8, 94 ends under 60 ps at slow, 0 cells to SLVT
    vt: 3003 cells to SLVT
    routed repair: 0 ends miss setup, the worst slack is 9.950 (286 hold buffers)

    eco: swapped slow setup 7.3 hold 33.5
    vt: 9 cells to SLVT
    eco: repaired slow setup 7.3 hold 33.5
    eco: changed instances swapped 9381, resized 9, added 0, removed 0

The base's routed cells take 69.2% of the core. The ECO's own checks that
were run pass::

    ok    utilization 69.4%
    PASS vt-mix SLVT 20664 of 126307 instances without fill, tap and decap (16.36%)
    PASS banned-cells 0 banned instances of 240663 in 6_final.def
    PASS eco-changes 9390 changed instances (9 resized, 9381 swapped), 9381 banned in the start

Sign-off of the base's slack alone (``signoff run --only slack``) on t14
reads setup +16.4 ps and hold +10.4 ps. By class of start and end register
at SS, the bank reads are the only class under +66.9 ps:

.. list-table:: Base at SS by sign-off (ps), classes of start and end register
   :header-rows: 1

   * - Class
     - s07
     - t13
     - t14
   * - Bank data to ``row_pred_lat``
     - +7.6
     - +16.5
     - +16.4
   * - ``wait_bank`` to the banks' ``ce_in``
     - +28.0
     - +49.0
     - over +75
   * - ``row_src_stamp`` to ``alloc_target``
     - +35.1
     - +22.8
     - +71.8
   * - ``row_pred_lat`` to ``write_stamp``
     - +38.0
     - +27.0
     - +69.0
   * - ``row_pred_lat`` to ``alloc_target``
     - +51.0
     - +30.4
     - +70.7
   * - Dispatch ports to ``read_word``
     - +40.7
     - +42.6
     - +66.9

The other ECO checks, and sign-off of the ECO level, were not run on t14;
the whole run s08 follows from a clean checkout of a30a417.
