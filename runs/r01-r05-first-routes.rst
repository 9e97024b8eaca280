First routed designs
====================

Runs r01 to r05 took the design through the clock tree and routing to GDS.
The runs p07 to p10 before them decided the floorplan.

Congestion
----------

The ready-time table was the main cause of the overflow over the array field.
Its 12 read ports each select from all 1,152 stamp bits, and the placer spread
its 31,000 cells along the whole north of the die, so about 1,700 of its own
wires crossed the field, on top of 350 to 520 wires of array read data and 300
to 490 of insert write data. Its cells now sit in a region west of the field,
with the dispatch pins of the register fields above it. Two rows of six
macros at the south edge (p07) and a region for the head (p10) were worse
and were dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Global-route overflow
     - Router violations
   * - p06
     - three rows of four, no region
     - 2,393
     - not routed
   * - r02
     - table region
     - 241
     - 0
   * - r04
     - table region, density 0.62, a few gates changed in the APB block
     - 9,621
     - 9,418 left, unrouted nets
   * - r05
     - table region, density 0.58
     - 330
     - 0

r04 shows that the floorplan had no margin at a placement density of 0.62:
a netlist that differed by a few gates from r03 moved the placement enough to
pack the west edge of the field (122% to 142% of what detailed routing can
fill there). The router gave up after six rounds with the count falling too
slowly. r05 lowers the density to 0.58 and routes clean.

Timing and clock
----------------

From the flow's own check of r05, on extracted wires, one session a mode and
corner::

    slack        setup/func/SS                       -17.2 fail
    slack        hold/func/SS                       -135.6 fail
    slack        setup/func/FF                       234.2 ok
    slack        hold/func/FF                        -60.2 fail
    constrained  unconstrained/func/SS                   0 ok
    routing      router_violations                       0 ok
    vt           slvt_pct                             10.3 ok

On r02 this check read hold at -85 ps where the sign-off command read -3.2
ps at SS, so the check is pessimistic on input-port hold. The cause has not
been found.

The clock report of r05 (``make clock-report``) misses the targets::

    corner  insertion  skew   clock-pin slew
    slow    417.0      217.4  381.3
    typical 282.7      137.5  237.9
    fast    208.4       94.4  164.5

A clock gate is reached 238 ps before its last register, and some leaf nets
have one buffer driving 20 pins and 105 fF. Raising the tree builder's skew
bound from 40 to 56 ps changed nothing. The next fix is to balance the gated
branches (one tree per gate, with the gates placed by their registers) and to
split the heavy leaves.

Not done in these runs: an IR-drop figure from the sign-off command on r05,
and any ECO.
