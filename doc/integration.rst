Cuatrix-IQ integration
======================

Cuatrix-IQ is the issue queue of one core, built as a flat hard block on
ASAP7 that the parent places once for each core. The block is
260.172 x 132.03 um, holds about 126,300 placed cells in s08 and 20 SRAM
macros (12 ``fakeregfile_64x64`` in the array field and 8 ``fakeram7_256x32``
for the predictor), and runs ``clk`` at 952 ps at SS (0.63 V, 100 C). Rename
sits beyond its north edge and register read beyond its east edge. The ports
and their behaviour are given in Cuatrix-IQ interface, and the design in
Cuatrix-IQ plan.

Release 1.4 (run s10) has new RTL and a new layout with the same outline,
pins and macro placement. Both its levels are signed off, and ``make
handoff`` wrote and passed the views of both on s10's layouts and records.
The figures on the rest of this page are still release 1.3's, apart from
`Release 1.4 views`_.

The views handed over are those of release 1.3, built from run s09 (a
clean-checkout ``make signoff`` of commit fe3f2c0, run record "s09: release
1.3 from a clean checkout"). Its RTL and layout are release 1.2's, and s09
repeats every sign-off figure of s08, the run of release 1.2 (commit
a30a417, run record "s08: release 1.2 from a clean checkout"), so the
figures on this page are given as s08's. The base design ended in SIGNOFF
PASS with every check of the sign-off command passed or not applicable, and
so did the ECO release. What release 1.3 changes for the parent is the
minimum period that the timing models state (see `Estimates and limits`_). Release 1.1 (tag ``release-1.1``,
run s07) is described in the run record "t12 and s07: the area of the
repairs, and release 1.1's sign-off run", and release 1.0 (commit 9d3bb6e,
run s06) in "s06: release 1.0, both levels from a clean checkout". The sign-off record that comes with each
release always gives that release's own figures.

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

In the LEF of s08 the 84 predictor bits lie between x = 3.0 and 56.2 um on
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
at the ``clk`` registers of s08, counted from the ``clk`` pin, with the mean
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
     - 290.6 ps
     - 290.9 ps
     - 341.3 ps
     - 50.4 ps
     - 53.3 ps
   * - TT
     - 232.2 ps
     - 230.3 ps
     - 276.0 ps
     - 45.7 ps
     - 41.6 ps
   * - FF
     - 201.3 ps
     - 196.7 ps
     - 242.8 ps
     - 46.1 ps
     - 35.5 ps

The two sources count derates and sinks differently, so the sign-off mean
can lie below the earliest arrival of the clock report, as it does at SS in
s08. For balancing, use the mean. In s08 the 1,911 registers at the ``clk``
ports stand within 21.9 ps of the mean at every corner (SS being the worst),
against the 47.6 ps that sign-off allows in ``func``. The limits inside the
block are 380 ps of insertion delay and 60 ps of skew. The earliest sinks
are the predictor banks, clocked on the falling edge.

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
interface lists these exceptions). Their worst class in s08 is
``disp_uop`` to the predictor's word registers, +66.9 ps at SS (+30.7 ps in
the ECO release), so the parent should keep them at or inside their 380 ps. Note that the
``disp_valid`` pins stand at x = 130 um, east of the ready-time table and far
from the predictors at the west end. The worst setup path of s08 lies inside
the block, from a predictor bank's read data to the latency register
(+16.4 ps at SS).

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9, 1.6 um wide every
10.8 um, 24 a rail, running north-south over the whole core. The abstract
blocks all of M9 over the die, the pins included, so the parent's grid must
join the pins by their shapes, as a grid does for a macro's supply pins, and
no signal router will reach them.

.. list-table::
   :header-rows: 1

   * - Figure of s08
     - Value
   * - Power on the workload run, TT, ``clk`` at 952 ps
     - 193.8 mW (711.6 nJ in 3,671 ns)
   * - of which the macros
     - 142.6 mW
   * - of which the clock tree
     - 11.1 mW
   * - Leakage at TT
     - 2.9 mW
   * - Static IR drop, ``VDD``
     - 2.13% (14.9 mV), at an array macro
   * - Static IR drop, ``VSS``
     - 1.91% (13.4 mV)

The drop is budgeted at 3% of 0.63 V (18.9 mV) a rail inside the block,
measured from its M9 pins. The parent's own drop to those pins adds to it, so
the chip's budget must leave the block its 3%. Most of the current is drawn
in the array field near the middle of the block (x 140 to 198 um).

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
     - Flops in s08
   * - 0 to 14
     - ``clk``
     - 721 or 722 each
   * - 15
     - ``pclk``
     - 84

ASAP7 scan flops have only a QN output, so a chain inverts once for each
flop. In s08 a chain of 721 flops inverts and one of 722 does not, and the
own scan check shifted all 10,904 flops through their chains in 850 cycles at
10 ns. The chain lengths of a release are those of its netlist.

Estimates and limits
--------------------

The macros ship one typical Liberty view, which the block's timing uses at
every corner with twice the cells' derate (10%). Every figure that passes
through a macro is therefore an estimate: setup and hold at SS and FF on
macro paths (the worst setup path of s08 starts at a predictor macro), the
timing models' arcs from ``disp_valid`` and ``disp_uop`` to the predictors
and so their minimum period at SS, the macro power of 142.6 mW in s08, and so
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

.. list-table:: Minimum period of ``clk`` in the views of s09 (ps)
   :header-rows: 1

   * - Release
     - SS
     - TT
     - FF
   * - Base, as stated
     - 932.4
     - 840.4
     - 795.4
   * - Base, model writer alone
     - 976.3
     - 890.6
     - 844.7
   * - ECO, as stated
     - 937.5
     - 844.3
     - 798.5
   * - ECO, model writer alone
     - 981.4
     - 894.4
     - 847.7

The base's SS figure is 952 ps less twice the 9.8 ps that the period
session leaves on the bank reads, and ``report_clock_min_period`` on the same
layout reads 932.5 ps. ``pclk`` needs 542.8 ps at SS in the base and 511.9 ps
in the ECO, far inside its 10 ns.
The arcs of the ports
carry no clock uncertainty (a model written without it has the same port
arcs), so the parent adds its own at the boundary.

.. _Release 1.4 views:

Release 1.4's views, written on s10's layouts, state these minimum periods
of ``clk`` (ps), with the model writer's own figure in brackets.

.. list-table::
   :header-rows: 1

   * - Release
     - SS
     - TT
     - FF
   * - Base
     - 926.5 (970.4)
     - 836.2 (886.3)
     - 791.2 (840.4)
   * - ECO
     - 941.7 (983.6)
     - 848.4 (898.5)
     - 799.5 (848.8)

``pclk`` needs 606.8 ps at SS in the base and 619.8 ps in the ECO. The
model sessions, without the port driver, read hold +2.0, +2.4 and +2.8 ps
at SS, TT and FF in the base, and -0.5, +0.4 and +1.2 ps in the ECO, where
release 1.3 read +10.6 ps or more. The ECO's SS model therefore misses hold
by 0.5 ps at the boundary unless the parent's own input driver and wire add
it, as they had to for release 1.0's models. With sign-off's port driver,
hold is +23.9, +13.6 and +7.6 ps in the base and +25.4, +16.2 and +8.0 ps in
the ECO, and setup +15.8, +59.8 and +81.3 ps in the base and +8.1, +52.5 and
+76.3 ps in the ECO.

The hand-off sessions extract the wires themselves, and the model sessions
also leave out the port driver, so their worst slacks differ from those of
sign-off. The figures of record are those of sign-off.

.. list-table::
   :header-rows: 1

   * - Session of s08
     - Setup
     - Hold
   * - Timing model, SS (no port driver)
     - +10.8 ps
     - +20.0 ps
   * - Timing model, TT (no port driver)
     - +56.6 ps
     - +15.9 ps
   * - Timing model, FF (no port driver)
     - +79.1 ps
     - +10.6 ps
   * - SDC of ``func``, SS
     - +9.8 ps
     - +28.2 ps
   * - SDC of ``shift``, SS
     - +4,533.8 ps
     - +28.2 ps
   * - Sign-off, ``func``, SS / TT / FF
     - +16.4 / +59.7 / +81.4 ps
     - +27.4 / +16.3 / +10.4 ps

No model session misses hold in s08. Release 1.0's models missed it by up
to 9.9 ps without the port driver, which the parent's own driver and wire
had to cover.

The ECO release is built in s08 on the routed database of the base. The ECO
swapped 9,381 banned cells for their nearest allowed cells and gave 9 cells
on paths under its 20 ps margin their SLVT twins; its repair added nothing,
and it left no router markers. On the updated kit and the scaled extraction
rules, ``signoff run --release`` passed all 30 checks of its sign-off in s09
(``rtl`` and ``record`` among them), and that record is the one handed over
with the ECO release. Figures on macro paths are estimates.

.. list-table::
   :header-rows: 1

   * - Figure of s08, ECO sign-off
     - SS
     - TT
     - FF
   * - Setup slack, func
     - +14.4 ps
     - +58.3 ps
     - +79.7 ps
   * - Hold slack, func and shift
     - +33.9 ps
     - +18.0 ps
     - +11.9 ps
   * - Mean ``clk`` arrival at the registers
     - 297.5 ps
     - 237.6 ps
     - 206.0 ps

Shift mode has +4.54 ns of setup at SS, and no pin breaks a slew or
capacitance limit. Drop is 2.14% on VDD and 1.91% on VSS, and the power at
the workload 195.7 mW at TT (142.7 mW in the macros). The worst setup path
is that of the base, from a predictor bank's read data to the latency
register; the next class, ``disp_uop`` to the predictor's word registers,
has +30.7 ps. The port budgets are those of the base, and the ``clk`` port
registers stand within 25.9 ps of the mean in ``func`` (at SS). The ECO's
own floorplan check reads 69.4% utilization of the routed core.
``make handoff-eco`` writes the ECO views beside the sign-off record of the
``--release`` run; its model sessions read setup +8.2, +54.7 and +77.6 ps and
hold +24.9, +16.6 and +10.1 ps at SS, TT and FF, and its SDC session of
``func`` +7.2 and +33.5 ps.
