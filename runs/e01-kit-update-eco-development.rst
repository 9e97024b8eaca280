Kit-update ECO, first development run (e01)
============================================

``make eco`` (commit 6674452) ran on a copy of the routed s03 database at 4
threads, since the base of the release was not yet routed. It is the
development run of the stage, not a release: the ECO's whole sign-off has
not run.

The updated kit
---------------

``eco/kit_update.tcl`` writes a copy of the platform. The layer RC that
the layout tool uses, before and after (capacitance in fF/um)::

    set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
    set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 2.06687E-01   (x 1.12)
    set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
    set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.92184E-01   (x 1.12)
    set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
    set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.90238E-01   (x 1.08)
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.58792E-01   (x 1.08)

The extraction rules, first line of the M2 table (spacing, coupling and
fringe capacitance, resistance), before and after::

    0.018 9.61991e-05 8.84607e-06 0.0148563
    0.018 0.000107743 9.9076e-06 0.0148563

Both capacitances grow by 12% and the resistance stays; 1,704 lines of the
rules changed, those of M2 to M7. The banned cells (BUFx2, HB1xp67 and
INVxp33 in R, L and SL, and the SLVT scan flops) are marked dont_use in the
copy's libraries.

Changed instances
-----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - BUFx2 to BUFx3 (R and SL)
     - 6,888
   * - INVxp33 to INVxp67 (R, L and SL)
     - 5,058
   * - SLVT scan flops to LVT of the same size
     - 158
   * - HB1xp67 to HB2xp67
     - 8
   * - Resized by repair
     - 183
   * - Added by repair
     - 10
   * - All
     - 12,305

The 6,906 cells that grow by a site were legalized with every other cell
held, so 752 of them moved by more than a row (up to 31.5 um) and
``[frozen]`` keeps no placement; the reason stands in
``signoff/cuatrix_iq_eco.toml``. Their 12,150 nets were routed again.

Timing
------

The layout tool's figures on the flow's constraints, after the reroute and
after three rounds of routed repair at the new capacitance:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS
     - -116.6 ps
     - -74.7 ps
     - +8.4 ps
     - +8.4 ps
   * - FF
     - +196.1 ps
     - +194.7 ps
     - +2.4 ps
     - +5.1 ps

``signoff run --only slack`` on the ECO database with the scaled rules
read -42.2 ps of setup in func at SS (the base had -21.2 ps) and three slew
misses at SS in each mode; TT and FF of func passed and shift at SS passed.
Shift at TT and FF had not ended when the run was stopped.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in e01
   * - Banned cells in the ECO DEF
     - 0 (the base DEF has 12,122)
   * - Changed-instance list against the two DEFs
     - pass
   * - Die, pins and macros as in the frozen DEF
     - pass (20 macros, 1,748 pins); its self-test fails on one macro moved
   * - Vt mix
     - 12.85% SLVT
   * - Clock report, SS / TT / FF
     - insertion 362.8 / 291.9 / 259.2 ps, skew 53.2 / 47.2 / 48.8 ps
   * - Floorplan check on the routed ECO DEF
     - the floorplan items passed, but the scan-chain part had not ended
       after 38 minutes and was stopped: not run to the end

Not run: ``make eco-checks`` as a whole, the ECO's whole sign-off, and its
``frozen`` check through the sign-off command. The inverters go to
INVxp67, the nearest allowed cell, which the flow's own list bars from new
logic.
