First placements
================

Runs p01 to p06 took the first full RTL from synthesis to a placed design
with the scan chains stitched, at the slow corner in the functional mode, with
the locked uncertainty and 5% derate, before any timing repair.

Size
----

At ``SLOTS`` = 12, synthesis gave 118,942 cells and 12,576 flops, above the
110,000 cells that sign-off fits in one level on this machine. Two further
syntheses gave the cost of a slot:

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Cells
     - Flops
     - Array macros
   * - 6
     - 93,586
     - 10,188
     - 12
   * - 8
     - 104,256
     - 10,971
     - 16
   * - 12
     - 118,942
     - 12,576
     - 24

A slot costs about 5,300 cells and 390 flops, plus two macros. The part that
does not scale with ``SLOTS`` is about 62,000 cells, most of it in the
ready-time table's 12 read ports (26,000) and ROW (13,000). The nearest to the
planned 80,000 instances inside the allowed range is ``SLOTS`` = 6, which
the design now uses.

Timing and congestion
---------------------

The worst paths at p06 were the flush register driving every occupancy flop
(-175.5 ps from ``u_dispatch.flush_thread`` to ``u_alloc.valid_q``), the
same register into the head entries, and the ready-time table's read mux. At
p05 the worst was the ready-time table's pending-bit expiry, driven by this
cycle's head advance from the east edge (-222.7 ps). The expiry now compares
the stamp with the registered head row, and the allocator has its own copy of
the flush register.

Global routing overflowed by 1,467 to 2,832 tracks, nearly all on M6 over the
array field, where 2,000 to 2,300 nets span each north-south cut against a
budget of 1,714 wires. Channels across the field helped but did not clear it,
so the next floorplan changes the field's shape.

Not checked in these runs: hold after repair, the clock tree, routing and
DRC.
