Cuatrix-IQ integration
======================

Cuatrix-IQ is the issue queue of one core, built as a flat hard block on
ASAP7 that the parent places once for each core. The block is
260.172 x 132.03 um, holds 136,189 placed cells in s12 and 20 SRAM macros
(12 ``fakeregfile_64x64`` in the array field and 8 ``fakeram7_256x32`` for
the predictor), and runs ``clk`` at 952 ps at SS (0.63 V, 100 C). Rename
sits beyond its north edge and register read beyond its east edge. The ports
and their behaviour are given in Cuatrix-IQ interface, and the design in
Cuatrix-IQ plan.

The views handed over are those of release 1.6, built from run s12, a
``make signoff`` of commit df47aae (run record "s12: release 1.6"). Release
1.6 has new RTL (RT's choice of in-group paths) and a new layout with the
same outline, pins and macro placement as release 1.5. The base design
ended in SIGNOFF PASS with 28 checks of the sign-off command passed and 6
not applicable, and the ECO release with 29 passed and 5 not applicable.
``make handoff-base`` wrote the base's views from s12's layout and sign-off
record, and its check passed. ``make handoff-eco`` wrote the ECO's views in
the same way, but its check failed, because the ECO's SS model states a
minimum period of 952.4 ps for ``clk``, above the 952 ps of the sign-off
limits (see `Estimates and limits`_). The figures on this page are s12's.
Earlier releases are described in their own run records, for example "s11:
release 1.5", and the sign-off record that comes with each release gives
that release's own figures.

Releases and files
------------------

Two releases are handed over, each in a folder of its own. The base release
(``cuatrix_iq``) is built on the kit as installed. The ECO release
(``cuatrix_iq_eco``) is the same routed database after the late kit update,
which bans the smallest buffers and inverter and the SLVT scan flops and
raises wire capacitance by 8 to 12%. It keeps the outline, the pins and the
macro placement, so the parent's floorplan is the same for both, but its
timing views differ, and a parent on the updated kit must use those of the
ECO release.

``make handoff`` writes both releases under ``build/handoff/``.
``make handoff-base`` writes only the base release, from the routed results
in ``build/flow/results``, and ``make handoff-eco`` only the ECO release,
from ``build/eco/results``. Each target fails, and names the missing file,
when the release's routed database or GDS or its sign-off record
(``build/signoff/<release>/report.json``) is missing. The views are written
from the routed database and the committed constraints, and are never
committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``cuatrix_iq.gds``
     - Merged layout, macros included
   * - ``cuatrix_iq.lef``
     - Abstract: outline, signal pins, supply pins on M9, and M1 to M9
       blocked over the whole die
   * - ``cuatrix_iq_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the ports in functional mode, one library a corner
   * - ``cuatrix_iq.v``
     - Routed netlist with scan, without supply pins and without the cells
       that have no logic (fill, taps, decaps)
   * - ``cuatrix_iq_supplies.v``
     - Routed netlist with ``VDD`` and ``VSS`` and every instance
   * - ``cuatrix_iq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted wires of the whole block
   * - ``cuatrix_iq_func.sdc``, ``cuatrix_iq_shift.sdc``
     - The block's constraints in each mode
   * - ``signoff.txt``, ``signoff_report.json``
     - The sign-off verdict and main figures of the release, and the full
       sign-off report they come from

The corners are SS (0.63 V, 100 C), TT and FF, as in the cell libraries.
Each timing model is written in a session with only its own corner loaded,
because with several corners loaded the fast model takes the slow corner's
clock to output, which hides hold misses at the parent. The models are
written from the functional constraints without the port driving cell, so
that no arc carries the slow library's input buffer. They include the
block's clock tree: an input's setup and hold and an output's delay count
from the ``clk`` pin.

ASAP7's extraction rules have a single corner, so the three SPEF files of a
release hold the same wires. Those of the ECO release are extracted with the
updated kit's rules and its models use the updated kit's libraries. The SPEF
files are meant for flat timing of the parent with the block's netlist
(``read_spef -path`` for each instance).

The SDC by mode is the block's own constraints, read against the routed
database and written out at SS. Each port budget there counts from a
register clock pin of the block that stands for the mean clock arrival (see
`Clocks`_).

Pins
----

The pins lie on the die edge, 0.4 um deep, on two layers a side. The order
below is that of the pin script, and the LEF of each release gives the exact
place of each pin.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Side
     - Layers
     - Ports, in order
   * - North
     - M5, M7
     - West to east, each lane's ``thread`` (bit 0), ``load`` (bit 36) and
       ``pc`` (bits 48:37) over the predictors from x = 3 um, lane 0
       first. The register fields (bits 27:1) of all six lanes follow from
       x = 61.2 um, over the ready-time table. From x = 130 um to the east
       end come
       ``disp_valid[5:0]``, the other ``disp_uop`` bits lane by lane, and
       ``disp_ready``.
   * - East
     - M4, M6
     - North to south: issue ports 0, 1 and 2 (``iss_valid[p]`` then
       ``iss_uop`` bits from low to high), then ``wk_valid``, ``wk_preg``,
       ``lm_valid``, ``lm_miss``, ``lm_thread``, ``lm_preg`` and ``lm_pc``
       near the middle, then issue ports 3, 4 and 5
   * - West
     - M4, M6
     - North to south, below the predictors (y = 40.2 to 3 um): ``fl_valid``,
       ``fl_thread``, ``pclk``, ``preset_n``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
   * - South
     - M5, M7
     - ``clk`` at x = 2 um (M7), ``rst_n`` at 8 um, ``scan_in[15]`` and
       ``scan_out[15]`` at 20 and 22 um, ``scan_en`` at the middle
       (130.1 um), and the pairs ``scan_in[c]``, ``scan_out[c]`` of chains 0
       to 14 spread from 39 to 258 um

In the LEF of s12 the 84 predictor bits lie between x = 3.0 and 56.2 um on
the north edge, the 162 register bits between 61.2 and 128.0 um, and
``disp_valid`` and the other dispatch bits from 130.0 um to the east end.
That LEF has 1,746 signal pins, 851 of them on the east edge, one about every
0.15 um. Signals inside the block use M2 to M7, and M8 and M9 carry only its
power grid, so the parent must not route over the block.

Clocks
------

``clk`` enters at the southwest corner and ``pclk`` (10 ns) on the west edge.
The two are asynchronous, and the block synchronizes every crossing inside,
so the parent needs no relation between them. ``pclk`` may stop between APB
accesses, but it must run during either reset (see `Resets and scan`_).

The eight predictor banks are clocked on the falling edge of ``clk``, so
the block times two half-cycle paths around them at a 50% duty cycle. The
parent must keep the high and low phases of ``clk`` equal within its setup
uncertainty, since each 1% of distortion takes 9.5 ps from one of them.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The parent must therefore balance the registers of
rename and register read on the shared spine to that arrival, so that the
block's insertion delay cancels at the boundary. The table gives the arrival
at the ``clk`` registers of s12, counted from the ``clk`` pin, with the mean
taken midway between early and late arrival by the sign-off command, and the
earliest and latest arrival at any register or macro clock pin from the own
clock report.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Earliest
     - Latest
     - Spread
     - ``pclk`` mean
   * - SS
     - 285.6 ps
     - 284.6 ps
     - 332.1 ps
     - 47.5 ps
     - 55.5 ps
   * - TT
     - 227.5 ps
     - 223.5 ps
     - 270.1 ps
     - 46.5 ps
     - 43.2 ps
   * - FF
     - 196.8 ps
     - 191.2 ps
     - 237.7 ps
     - 46.5 ps
     - 36.5 ps

The two sources count derates and sinks differently, so the sign-off mean
can lie close to the earliest arrival of the clock report or even below it.
At SS in s12 it lies only 1.0 ps above it. For balancing, use the mean. In
s12 the 1,909 registers at the ``clk`` ports stand within 15.7 ps of the
mean at every corner (FF being the worst), against the 47.6 ps that sign-off
allows in ``func``. The limits inside the block are 380 ps of insertion
delay and 60 ps of skew.

Port budgets
------------

Each budget is the delay outside the block, from the mean clock arrival of
the launching registers in the parent to the pin, or from the pin to the
capturing registers. Every port has a minimum delay of 0 from the same
reference, so the block meets hold for a parent path that takes no time
beyond its input driver. Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver
and outputs with a 5 fF load. The block has a 30 ps setup and 8 ps hold
uncertainty and a 5% OCV derate inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (func)
     - Left inside
   * - ``disp_valid``, ``disp_uop``
     - ``clk``
     - 380 ps
     - 542 ps
   * - ``disp_ready``
     - ``clk``
     - 380 ps
     - 542 ps
   * - ``iss_valid``, ``iss_uop``
     - ``clk``
     - 500 ps
     - 422 ps
   * - ``wk_*``, ``lm_*``
     - ``clk``
     - 450 ps
     - 472 ps
   * - ``fl_valid``, ``fl_thread``
     - ``clk``
     - 520 ps
     - 402 ps
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 476 ps
     - 446 ps
   * - APB and ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 4 ns
     - 6 ns
   * - ``rst_n``, ``preset_n``
     - own clock
     - 0
     - one period of that clock, no hold check

In ``shift`` both clocks run at 10 ns and every port gets 4 ns outside. Every
output comes from a flop and every input ends at a register, most of them
next to their pins. ``disp_valid`` and each lane's ``thread``, ``load`` and
``pc`` bits first pass the predictor's bank grant and word and tag select,
whose results are registered at the end of the arrival cycle (Cuatrix-IQ
interface lists these exceptions). Their worst class in s12 is
``disp_valid`` to the predictor's bank grant registers, +77.2 ps at SS
(+63.6 ps in the ECO release), so the parent should keep them at or
inside their 380 ps. Note that the ``disp_valid`` pins stand at x = 130 um,
east of the ready-time table and far from the predictors at the west end.
The worst setup path of s12 lies inside the block, from a predictor bank's
read data to the predictor's miss registers (+10.6 ps at SS).

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9, 1.6 um wide every
10.8 um, 24 a rail, running north-south over the whole core. The abstract
blocks all of M9 over the die, the pins included, so the parent's grid must
join the pins by their shapes, as a grid does for a macro's supply pins, and
no signal router will reach them.

.. list-table::
   :header-rows: 1

   * - Figure of s12
     - Value
   * - Power on the workload run, TT, ``clk`` at 952 ps
     - 195.9 mW (719.4 nJ in 3,671 ns)
   * - of which the macros
     - 142.7 mW
   * - of which the clock tree
     - 11.0 mW
   * - Leakage at TT
     - 3.0 mW
   * - Static IR drop, ``VDD``
     - 2.13% (14.9 mV), at an array macro
   * - Static IR drop, ``VSS``
     - 1.91% (13.4 mV)

The drop is budgeted at 3% of 0.63 V (18.9 mV) a rail inside the block,
measured from its M9 pins. The parent's own drop to those pins adds to it, so
the chip's budget must leave the block its 3%. Note that the sign-off
analysis gives its percentages of the 0.7 V typical supply, so the worst
drop of 14.9 mV is 2.4% of 0.63 V. Most of the current is drawn in the array
field near the middle of the block (x 140 to 198 um).

Resets and scan
---------------

``rst_n`` and ``preset_n`` are asynchronous, active low, and synchronized
inside, each in its own domain. ``rst_n`` must stay low for at least 64
``clk`` cycles and ``preset_n`` for at least 4 ``pclk`` cycles, with both
clocks running. Either can be applied alone, as Cuatrix-IQ interface, Resets
describes.

The block has full scan with 16 chains on the south edge. ``scan_en`` must be
0 in functional operation and 1 to shift. Shift runs at 100 MHz with both
clocks at 10 ns, and ``scan_en`` is timed as an ordinary input of both clocks
in shift mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in s12
   * - 0 to 14
     - ``clk``
     - 723 or 724 each
   * - 15
     - ``pclk``
     - 84

ASAP7 scan flops have only a QN output, so a chain inverts once for each
flop. In s12 a chain of 723 flops inverts and one of 724 does not, and the
own scan check shifted all 10,935 flops through their chains in 852 cycles
at 10 ns. The chain lengths of a release are those of its netlist.

Estimates and limits
--------------------

The macros ship one typical Liberty view, which the block's timing uses at
every corner with twice the cells' derate (10%). Every figure that passes
through a macro is therefore an estimate: setup and hold at SS and FF on
macro paths (the worst setup path of s12 starts at a predictor macro), the
timing models' arcs from ``disp_valid`` and ``disp_uop`` to the predictors
and so their minimum period at SS, the macro power of 142.7 mW in s12, and so
the total power and the IR drop.

The timing models leave out path exceptions that use ``-to`` or
``-through``, among them the bounds on the APB crossings and on the reset
inputs. Arcs of those ports may therefore be tighter in the model than in the
block's own constraints. The SDC by mode keeps them.

Each model states, for each clock, the minimum period that its session
measures on the block's register paths with sign-off's port drivers: the
period less the worst slack of the paths between edges of one kind, or less
twice the worst slack of the half-cycle paths around the falling-edge
predictor banks. The model writer's own figure takes the clock pin's ramp
at the libraries' 320 ps limit, at which those half-cycle paths lose tens of
ps, and is kept only in the heading of the view. The stated period holds
for a ``clk`` edge at the port like that of sign-off's driver (``BUFx4``);
a slower edge lengthens the half-cycle paths. ``make handoff`` fails a view
that states a minimum period above the clock's period in the sign-off
limits.

.. list-table:: Minimum period of ``clk`` in the views of s12 (ps)
   :header-rows: 1

   * - Release
     - SS
     - TT
     - FF
   * - Base, as stated
     - 938.7
     - 847.0
     - 801.5
   * - Base, model writer alone
     - 982.5
     - 897.2
     - 850.8
   * - ECO, as stated
     - 952.4
     - 853.3
     - 807.1
   * - ECO, model writer alone
     - 996.3
     - 903.5
     - 856.3

The ECO's SS figure is 952 ps less twice the -0.2 ps that its period
session reads on the half-cycle path from a predictor bank's read data to
the predictor's miss registers, where sign-off reads +3.6 ps on the same
path. The ECO's views of s12 therefore fail the hand-off check. In the base
the same path keeps +6.7 ps in that session.

``pclk`` needs 567.7 ps at SS in the base and 578.5 ps in the ECO, far
inside its 10 ns. The arcs of the ports carry no clock uncertainty (a model
written without it has the same port arcs), so the parent adds its own at
the boundary.

The hand-off sessions extract the wires themselves, and the model sessions
also leave out the port driver, so their worst slacks differ from those of
sign-off. The figures of record are those of sign-off.

.. list-table::
   :header-rows: 1

   * - Session of s12
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - Timing model, SS (no port driver)
     - +7.7 ps
     - -8.4 ps
     - +0.8 ps
     - -7.3 ps
   * - Timing model, TT (no port driver)
     - +53.4 ps
     - -3.3 ps
     - +50.2 ps
     - -3.4 ps
   * - Timing model, FF (no port driver)
     - +76.1 ps
     - -3.6 ps
     - +73.3 ps
     - -3.5 ps
   * - SDC of ``func``, SS
     - +6.7 ps
     - +8.5 ps
     - -0.2 ps
     - +11.5 ps
   * - SDC of ``shift``, SS
     - +4,530.7 ps
     - +8.5 ps
     - +4,523.8 ps
     - +11.5 ps
   * - Sign-off, ``func``, SS / TT / FF
     - +10.6 / +55.5 / +77.6 ps
     - +9.2 / +6.9 / +2.1 ps
     - +3.6 / +52.1 / +74.4 ps
     - +10.9 / +11.7 / +2.4 ps

Without the port driver every model session of the base misses hold, by
8.4 ps at SS, 3.3 ps at TT and 3.6 ps at FF, so the parent's own input
driver and wire must add at least that much at the boundary. The misses
are on five inputs of dispatch registers: ``disp_uop[147]``, ``[148]`` and
``[153]`` (lane 1), ``[577]`` (lane 4) and ``[716]`` (lane 5). The worst, at
SS, runs from ``disp_uop[148]`` through its input delay cell alone to a
dispatch register of lane 1 (``u_dispatch.g_payload[1].rt_op[20]``), whose
clock arrives 33 ps after the port's reference. With no driver the 10 fF of
the port's net adds only 4.8 ps, where sign-off's ``BUFx4`` adds 17.4 ps,
and with that driver the path keeps +8.5 ps (a session on s12's database
with the model's constraints). The ECO's model sessions miss hold on the
same five ports, by 7.3 ps at SS (``disp_uop[147]`` to
``u_dispatch.g_payload[1].rt_op[19]``), 3.4 ps at TT and 3.5 ps at FF.

The ECO release is built in s12 on the routed database of the base. The
ECO swapped every one of the 8,659 banned cells in it for its nearest
allowed cell. It then gave 114 cells on paths under its 20 ps margin their
SLVT twins, one swapped buffer among them, and its repair resized 2 cells
and added 1 hold buffer. A swapped cell that changed again counts as
resized, so 8,774 instances changed in all (8,658 swapped, 115 resized,
1 added). No banned cell and no router marker is left. On the updated kit
and the scaled extraction rules, the ECO's sign-off in s12 passed 29 checks
with 5 not applicable (the ``record`` check among them), and its report is
the one handed over with the ECO release. Figures on macro paths are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure of s12, ECO sign-off
     - SS
     - TT
     - FF
   * - Setup slack, func
     - +3.6 ps
     - +52.1 ps
     - +74.4 ps
   * - Hold slack, func and shift
     - +10.9 ps
     - +11.7 ps
     - +2.4 ps
   * - Mean ``clk`` arrival at the registers
     - 292.0 ps
     - 232.5 ps
     - 201.1 ps

Shift mode has +4.53 ns of setup at SS, and no pin breaks a slew or
capacitance limit. Drop is 2.13% on VDD and 1.92% on VSS, and the power at
the workload 197.8 mW at TT (142.9 mW in the macros). As in the base, the
worst setup path runs from a predictor bank's read data to the predictor's
miss registers. The port budgets are those of the base, and the ``clk`` port
registers stand within 16.4 ps of the mean in ``func`` (at SS). The ECO's
own floorplan check reads 72.0% utilization of the routed core, above the
70% that the check allows, and this miss is still open. It does not move the
outline, the pins or the macros, and the ECO's own check finds the die, the
20 macros and the 1,748 pins as in the base.
