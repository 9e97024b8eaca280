Clock tree, timing and power grid after the first full pass (r06 to r08)
=======================================================================

The first whole sign-off run (s01, on r03) found setup at -102 ps where the
flow's own check of r05 had read -17 ps. The cause was in the project's scripts: the
flow check and the clock report extracted the routed wires, but extraction
does not reach the timer until it is written and read back as SPEF, so both
had timed the layout with pin loads only. With the SPEF read back, r05 read
as follows at SS.

.. list-table::
   :header-rows: 1

   * - r05, read again
     - Figure
   * - Setup WNS, func, SS
     - -142.7 ps (``u_head.wk_preg_q`` to ``u_head.entry_ready``)
   * - Hold WNS, SS and FF
     - -13.9 ps and -23.6 ps
   * - Clock insertion, SS
     - 587 ps at the array macros, 378 to 440 ps at the flops

The whole sign-off run of r05 (s02, started before these fixes) agreed:
setup -134.3 ps, hold -17.6 ps at FF, 13 clock pins over the slew limit.

Causes and fixes
----------------

*Macro clock pins.* A macro clock pin loads 25 fF, as much as 40 flops. The
flow hung each macro on the nearest leaf net of flops, and those flops came
up to 170 ps late, with slews up to 436 ps. Each macro now has a leaf buffer
of its own, fed from the net above the nearest leaf buffer.

*Tree cells.* The trunk and tree are built of SLVT buffers, and the trunk has
two placed stages (the tree builder adds a third in the 240 um wire). SLVT
may also be used by repair, which now runs again on the global routes.

*Ready-time table region.* The placer keeps every cell that is not the
table's out of its region, and the tree's buffers too: none of 537 buffers
stood inside it, and the table's flops hung on leaf buffers at its edges, up
to 70 um away, 60 ps after the rest. Leaf buffers and gate copies that drive
only the table's flops now move to the centre of their loads and join the
region (113 in r08), and the tree is then evened by skew.

*Head and predictor logic* (RTL, 8294eda). The wakeup tags went through the
decoded scoreboard and its 192-way select to each source's ready bit; each
source now compares the six tags directly. The predictor's bank grant looks
at the lower lanes in parallel.

*Power grid.* The array macros draw 13 W/mm2. With 0.12 um M5 straps and
M8/M9 every 21.6 um sign-off read 4.6/4.8% of drop, and the sign-off DRC of
r05 found 174 M6 pads taller than the 0.64 um that the rules allow
(M6.W.2), each under a 1.6 um M8 strap. The drop analysis of the placed r06,
fed on the top straps, compared grids:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M5 0.12, M8 1.6 and M9 1.6 every 21.6 um (r05)
     - 3.92%
     - 4.98%
   * - M8 and M9 every 10.8 um (r07)
     - 2.37%
     - 2.27%
   * - M8 cut arrays of 2 x 2
     - 3.48%
     - 3.34%
   * - M5 0.216 um, M9 every 10.8 um
     - 2.17%
     - 2.62%
   * - M5 0.216 um, M8 0.576 um and M9 every 10.8 um (r08)
     - 2.00%
     - 1.88%

r07 took the second grid, whose 1.6 um M8 straps at twice the density
blocked 30% of the M6 tracks over the field: global routing overflowed by
3,846 tracks (1,359 on M6, against 131 in r06), and detailed routing still
had 4,270 violations after its fifth iteration, so the run was stopped. The
last grid keeps each M6 pad 0.576 um tall and blocks 11% of M6.

Results
-------

All figures are from the flow's check and the clock report on extracted
wires, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold SS / FF
     - Insertion SS
     - Skew SS / TT / FF
     - Slew TT
     - Overflow
     - Router violations
   * - r05 (read again)
     - -142.7 ps
     - -13.9 / -23.6 ps
     - 587 ps
     - 209 ps (all pins)
     -
     - 330
     - 0
   * - r06
     - -69.0 ps
     - +5.0 / -1.9 ps
     - 375 ps
     - 68 / 66 / 64 ps
     - 45 ps
     - 398
     - 0
   * - r07
     - stopped in detailed routing
     -
     -
     -
     -
     - 3,846
     - 4,270 at iteration 5
   * - r08
     - -131.1 ps
     - +10.1 / +1.8 ps
     - 350 ps
     - 47 / 46 / 48 ps
     - 28 ps
     - 1,261
     - 0

r08 meets the clock targets at every corner and holds at every corner. Its
SLVT share is 13.0%, and the drop analysis of the flow reads 1.95% (VDD) and
2.01% (VSS). Its worst setup path is an outlier: three x1 gates in
``u_head`` drive wires that routing made long, at 166 to 174 ps each, from
``u_head.stage_count`` to ``u_head.timer_count`` (-131.1 ps). The next paths
are the tag compares into ``u_head.board`` (-67 ps) and the predictor's
address from ``disp_uop`` (-36 ps).

Next
----

Repair on the routed database (``route_done.tcl``), which mends weak cells on
long wires with the extracted parasitics, then the whole sign-off run on the
result.
