Cuatrix-IQ integration notes
============================

Cuatrix-IQ is the issue queue of one core, and each of the 64 cores holds
one instance. It is a flat hard block on ASAP7 with 32 SRAM macros inside,
and runs at 1.05 GHz at SS (0.63 V, 100 C). The first estimate of its core is
about 275 x 138 um, and the LEF gives the outline. Rename sits
beyond its north edge and register read beyond its east edge. The ports and
their behaviour are given in Cuatrix-IQ interface, and the design in
Cuatrix-IQ plan.

Hand-off views
--------------

Two releases are handed over. The signed-off release (level ``cuatrix_iq``) is
built on the kit as installed. The ECO release (level ``cuatrix_iq_eco``) is
the same database after the late kit update. Each release comes with its own
sign-off record, which says whether it is signed off.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - One for each
   * - GDS
     - Merged layout, macros included
     - release
   * - LEF
     - Outline, pins, routing obstructions, power pins on M9
     - release
   * - Liberty
     - Timing model of the ports
     - corner (SS, TT, FF) and release
   * - Netlist
     - Routed Verilog netlist with scan
     - release
   * - SPEF
     - Extracted parasitics
     - release
   * - SDC
     - Constraints by mode (``func``, ``shift``)
     - release
   * - Sign-off record
     - The sign-off report of the release's level
     - release

``make views`` writes both releases under ``build/views/``, one folder for
each level (``build/views/cuatrix_iq/`` and ``build/views/cuatrix_iq_eco/``).
The views of a release come from that release's routed database only.

Pins
----

The pins are placed on these sides. Cuatrix-IQ plan, Floorplan gives their
counts and layers.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - North
     - ``disp_valid``, ``disp_uop``, ``disp_ready``. Each lane's ``thread``
       and ``pc`` bits sit at the west end.
   * - East
     - ``iss_valid``, ``iss_uop``, ``wk_*``, ``lm_*``
   * - West
     - ``fl_*``, APB, ``pclk``, ``preset_n``
   * - South
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
   * - Southwest corner
     - ``clk``

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a
5 fF load. Each output comes from a flop, and each input ends at a
register next to its pins. The one exception is each lane's ``thread`` and
``pc`` bits, which also drive the predictor macros' address pins in the same
cycle.

Clocks
------

``clk`` (952 ps) enters at the southwest corner. Port delays count from the
mean clock arrival at the block's registers, not from the clock pin. The
parent must therefore balance the registers of rename and register read to
that same arrival on the shared spine, or the port budgets of Cuatrix-IQ plan,
Timing budget do not hold. Inside the block the insertion delay is at most
380 ps and the skew at most 60 ps.

``pclk`` (10 ns) is asynchronous to ``clk`` and enters on the west edge. The
block has synchronizers inside, so the parent needs no relation between the
two clocks.

Resets
------

``rst_n`` and ``preset_n`` are asynchronous, active low, and synchronized
inside in their own domains. ``rst_n`` must stay low for at least 64 ``clk``
cycles, and ``preset_n`` for at least 4 ``pclk`` cycles. Either can be applied
alone, as Cuatrix-IQ interface, Resets describes.

Scan
----

The scan ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` on
the south edge. There are 16 chains, 15 on ``clk`` and chain 15 on ``pclk``,
and ``scan_en`` = 1 shifts them. Shift runs at 100 MHz with both clocks at
10 ns. The chains invert, because ASAP7 scan flops have only a QN output, so a
tester must expect each chain's data inverted once for each flop. The chain
lengths are in the scan stage's report of each release.

Power
-----

The block's power pins are on M9, to be joined by the parent's grid. The
static IR drop is budgeted at 3% per rail inside the block, measured from its
M9 pins. The parent's drop to those pins adds to the block's own, so the
chip's budget must leave the block that 3% and hold the parent's grid to the
rest. The macros alone draw about 84 mW (133 mA), 72 mW of it in the array
field near the centre of the block.

Routing layers
--------------

Signals inside the block use M2 to M7, and M8 and M9 carry only the block's
power grid. The parent must not route signals over the block.

ECO release
-----------

The kit update arrives after sign-off, and the ECO release applies it to the
frozen routed database. The update bans the smallest buffers and inverter
(``BUFx2``, ``HB1xp67`` and ``INVxp33``, in all three Vts) and the SLVT scan
flops, and raises wire capacitance by 12% on M2 to M5 and 8% on M6 and M7. The
ECO leaves no banned instance and keeps the outline, pins and macro placement,
so the parent's floorplan does not change between the releases. The timing
views do change, and a parent on the updated kit must use those of the ECO
release.
