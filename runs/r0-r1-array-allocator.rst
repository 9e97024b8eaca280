r0 and r1: the array allocator in layout
========================================

Release 1.2 misses the light-load rule of Cuatrix-IQ interface, Readiness and
issue, in two ways. At ``SLOTS`` = 6 an op is bumped a row although its row
has free slots, because each lane searches only the column dealt to it. A
chain of four or more ops in one group holds the head, because ROW follows
two in-group levels. The bench now has a case run for each (``rows`` and
``deep_chains``, run by ``make bench-misses``). These runs took a repair of
the first into layout. r0 and r1 used the flow of release 1.2 unchanged, with
6 and 8 threads, on a machine where it had not run before; r2 added a region
for ROW.

The allocator of commit 34dd750
-------------------------------

An array of lanes by columns replaces the dealing. Each lane, oldest first,
takes the first column left that is free in its target row, and a lane that
finds none is bumped and then takes a column that no lane took, in which it
goes to the first free row after its target. The slots chosen in a cycle are
registered and join the occupancy a cycle later, the occupancy flops move by
a column a cycle so that the array's fixed order rotates over the columns,
and the window of open rows is a register. The first free row after the
target is found for all 36 lanes and columns beside the choice.

In the bench this meets the rule: ``rows`` passes at ``SLOTS`` = 6 and 12,
the twelve sign-off runs pass at ``SLOTS`` = 6, and ``make bench-slots12``
passes but for the deep-chain cases, which this allocator does not address. At ``SLOTS`` = 12 the
columns fill less evenly than with the dealing (``disp_ready`` low with 302
to 618 ops in the array, against 497 to 618). A first form with the lanes in
a plain sequential chain was 49 gates deep.

.. list-table:: Synthesis at SS with ideal clocks (sta on the netlist, ps)
   :header-rows: 1

   * - Allocator
     - Worst chosen-row end
     - Worst occupancy end
     - Cells of the allocator
     - Cells in all
   * - Dealt search (release 1.2)
     - +33.1
     - +98.7
     - 9,278
     - 101,052
   * - Lanes in a sequential chain
     - -315.4
     - -362.5
     - 14,040
     - 104,156
   * - Array, registered inserts, window register (34dd750)
     - +122.6
     - +122.9 (registered inserts)
     - 14,238
     - 106,831

The 36 slot searches are 5,900 of the allocator's cells: without them it
synthesizes to 8,324. A third form searches each column once, after the
choice, from the target of the bumped lane that took it. It passes the
bench's runs and ``rows``, and the design comes back to 101,400 cells
(allocator 11,029), but the search then follows the choice: the chosen-row
ends read -242.2 ps at synthesis (42 gates) and the registered inserts
-196.2 ps, so it was not taken into layout.

Layout
------

r0 is the flow of release 1.2's RTL (commit 8044c80), r1 that of 34dd750.
Sign-off's timing is from ``signoff run --only slack``.

.. list-table:: r0 and r1
   :header-rows: 1

   * - Figure
     - r0
     - r1
   * - Routed setup, layout tool (ps)
     - +47.2
     - -48.9 (36 ends)
   * - Sign-off setup at SS (ps)
     - +16.4, bank reads
     - -42.6, bank reads
   * - Sign-off hold (ps)
     - +10.4
     - +7.2
   * - ROW's worst class at SS (ps)
     - +69.0 (``row_pred_lat`` to ``write_stamp``)
     - +19.5 (same)
   * - Allocator's worst class at SS (ps)
     - +73.3
     - +55.2
   * - Placed utilization
     - 64.9%
     - 67.6%
   * - Routed utilization
     - 69.2%
     - 72%
   * - Banks' clock after the tree (estimate, ps)
     - 305.5
     - 317.6

r0 repeats s08's sign-off figures exactly (+16.4 and +10.4 ps).

The allocator's own paths close in r1. What fails is around it. Its slot
searches, 1,888 um2 of cells against 1,234, spread west from x 88 to x 76
um, and ROW's cells, which r0 holds between x 16 and 72 um, are pushed into a
strip along the west edge (x 14 to 54 um, up to y 73 um). ROW's worst path
is 85 ps longer in data (760 against 675 ps), with nets up to 16 fF where r0
has 10. On the bank reads, the predictor's capture flops fall on earlier
leaves (mean 285 against 299 ps at sign-off) and the banks' tap lands later,
since the nearest tap missed its aim by 13 ps, so the banks stand 56 ps
after the flop that takes their data (21 ps in r0), and the half cycle is
short by 42.6 ps. The routed repair took its round back for too little gain.

The ROW classes would also not keep the kit-update ECO's cost of about
40 ps. The release therefore keeps the dealt search (commit f54517b), and
the miss stays in ``signoff/pending`` as ``light_load_rows``.

Not run
-------

r2 and not run
--------------

r2 took the array allocator through the flow again with ROW's cells held in
a region where r0 has them (x 15.12 to 59.4 um up to y 43.2, and x 59.4 to
90 um up to y 30.24, beside the table's region), so that the searches would
stay east. It came out worse on every class that r1 missed: sign-off at SS
reads -65.6 ps on the bank reads, +13.7 ps on ROW and +15.6 ps on the
allocator's chosen rows, which now travel from ROW's region to the
allocator. The region is not kept.

r1 and r2 were not taken through the ECO, drc, lvs or the rest of sign-off.

ROW over the whole group
------------------------

For the chains, ROW was written as a sequential longest-path computation
over the group (latency and maximum for each in-group hop). It meets the
``deep_chains`` cases in the bench but is 64 gates deep: synthesis reads
-740.7 ps on ROW's ends, against -22.3 ps for the present ROW in the same
setting (3,059 cells against 12,986). It was not taken into layout, and the
miss stays in ``signoff/pending`` as ``light_load_chains``.
