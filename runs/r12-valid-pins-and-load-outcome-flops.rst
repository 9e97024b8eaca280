r12: valid pins by the predictor, load-outcome flops at their pins
===================================================================

Two layout changes were tried on s04's synthesized netlist, to the routed
database, and both were backed out.

Cause
-----

In s04 the worst paths at SS started at ``disp_valid[1..5]``, which the pin
script still placed east of the table, and ran to the predictor banks' chip
enables (-21.4 ps, 81.7 um from pin to bank, 206 um of wire). The next class
came from ``lm_pc[10]`` into ``u_head.lm_pc_q[10]`` (-11.1 ps). The routed DEF
shows why: the placer put the twelve ``lm_pc_q`` flops and ``lm_thread_q`` at
x = 26 um, next to the predictor's wait registers that they feed, while their
pins are on the east edge at x = 260 um::

    lm_pc_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 25974 88560 )
    - lm_pc[10] + NET lm_pc[10] + DIRECTION INPUT + USE SIGNAL
        + FIXED ( 259972 60444 ) N ;

So the whole wire fell into the 450 ps port budget and not into the next
cycle.

Change
------

r12 put the six valid bits at the east end of the predictor's span on the
north edge (x = 57 um, next to the table) and held the 23 load-outcome input
flops (``u_head.lm_*_q``) in a 12 um deep box at their pins. r12b was r12 with
two settings of the layout tool's repair (aim at sign-off, room for long late
wires) in addition.

Result
------

Figures of the layout tool at SS on extracted wires (flow constraints):

.. list-table::
   :header-rows: 1

   * - Run
     - After the tree
     - After global routing
     - Routed, last round kept
     - Total negative slack
   * - s04
     - -105.2 ps
     - -44.4 ps
     - -20.7 ps
     - -0.92 ns
   * - r12
     - -115.9 ps
     - -99.5 ps
     - -58.7 ps
     - -11.8 ns

Failing endpoints of the routed layout by unit, from the layout tool's
failing-path report on extracted wires (worst slack):

.. list-table::
   :header-rows: 1

   * - Endpoint from start
     - s04
     - r12
   * - predictor from ``disp_valid``
     - 15 (-21.4 ps)
     - 14 (-65.1 ps)
   * - predictor from ``disp_uop``
     - 1 (-11.5 ps)
     - 11 (-62.8 ps)
   * - head from head
     - 9 (-15.7 ps)
     - 14 (-51.3 ps)
   * - allocator from allocator
     - 1 (-3.3 ps)
     - 4 (-46.0 ps)

Every class got worse, also those that neither change touches, so the new
pin order moved the dispatch logic as a whole. The valid bits gate the
dispatch register of all six lanes as well as the banks, and those registers
stand under pins up to 200 um east. Global routing overflow fell (317 against
1,182 in the final congestion report), but timing decides here, so both
changes were backed out and the release layout keeps s04's pins.

r12b ended with figures equal to r12's to the last digit at every stage. The
two settings therefore did not reach the layout tool by the way the flow
passes them, and it is not known whether the price of area against period set
the same way (since r10) ever took effect. This is open.

Not checked: no sign-off run was made on r12.
