t01 to t11: the pipeline change for release 1.1
================================================

These trials take the base design from release 1.0's wall of paths at 0 ps
towards the 48 ps of setup margin that the kit-update ECO needs at SS. Each
ran the flow from synthesis in a clean build folder; t01 to t06 gave the
setup margins on make's command line, t07 on took them from
``flow/config.mk``. None of them is a release, and no whole sign-off run was
made.

Release 1.0's failing classes
-----------------------------

s06's endpoint slacks at SS, grouped by start and end register, gave a wall:
in the base every class from the worst (-17.2 ps) to +53 ps held dozens of
registers, and after the kit update every class to -10 ps. The classes that
end within 70 ps of the worst, in both levels:

.. list-table:: Classes of s06 at SS by sign-off (ps)
   :header-rows: 1

   * - Class
     - Base
     - ECO
   * - ``disp_valid`` to the predictor banks' ``ce_in`` and ``addr_in``
     - -17.2
     - -47.7
   * - ``u_head.wk_preg_q`` and ``stage_dst`` to the scoreboard
     - -3.1
     - -79.6
   * - ``u_head.timer_count`` to ``entry_ready``
     - -2.8
     - -24.7
   * - ``lm_pc`` to its east-edge register (pulled west by the predictor)
     - -3.4
     - -20.9
   * - ROW: ``gg_lane_q``, ``prev_stamp``, ``head`` to ``write_stamp`` and
       ``alloc_target``
     - +3.4 to +18.7
     - -25.2 to -15.8
   * - RT: ``rt_op`` to ``row_src_stamp``
     - +6.0
     - -33.9
   * - ALLOC: ``alloc_op``, ``reins_col`` to ``ins_row``, ``valid_q``
     - +1.3 to +4.4
     - -16.0
   * - Array read data to ``entry_ready``
     - +22.4
     - 

Changes
-------

RTL (commit 25cc13e, review rows DR-20 to DR-27):

* The predictor forms its bank grant and each bank's word and tag from the
  ports and registers them. The banks read on the falling edge in RT, each
  bank compares its entry with its reader's tag, and the latency is
  registered at the end of RT as before. Training and the init sweep run a
  cycle behind the ports with the reads, so the ports see no change.
* The scoreboard takes predecoded tag lines (wakeup tags and the select
  ports' destinations), and each timer's fire is a flop.
* ROW takes the producer lanes of its bypasses one-hot.

Flow: setup repaired to 60 ps after the tree and 65 ps after routing; the
repair priced at 20 times area and told to close every end within reach
(``tools/repair_price.tcl``); the banks' clock inverter of the netlist
replaced by an inverting leaf cell beside each bank, behind one buffer
tapped by measured arrival (``flow/scripts/cts_done.tcl``).

Trials
------

.. list-table:: Worst setup at SS in the layout tool's view (ps), flow constraints
   :header-rows: 1

   * - Run
     - What changed
     - After the tree
     - Routed
     - Finding
   * - t01
     - release 1.0's RTL, margins 60 and 65 ps
     - -61.5 (ROW)
     - -12.7
     - Margins alone gain 3 ps on the worst. The repair after the tree
       stopped at the default price of period (RSZ-9933).
   * - t02
     - port bits registered, grant in RT; scoreboard change (to the tree
       only)
     - -133.9
     - 
     - Evened with the tree, the banks were clocked 126 ps after the flops
       that take their data, and the grant and word select from the flops
       took 421 ps. The repair then gave up on every other class.
   * - t03
     - grant from flops, per-bank tag compare, banks hung after the evening,
       price 20
     - -85.7
     - -78.0
     - Scoreboard classes gone (+20.5 ps and up). Banks 64 ps late, on a leaf
       net one level deep.
   * - t04
     - grant, word and tag registered at the ports; closing of every end
       within reach; banks tapped by arrival
     - -118.9
     - -102.3
     - Seven bank inverters on one leaf net slowed it: banks 96 ps late.
       Every other class but ROW at +25 ps or better.
   * - t05
     - one-hot producer lanes
     - 
     - 
     - stopped: same bank tap as t04
   * - t06
     - one buffer (BUFx16f) for the eight bank inverters, tapped within
       100 um by measured arrival
     - -20.5
     - -11.5
     - Banks 7 ps after the predictor's flops; the tap within reach was 115
       ps ahead of them.
   * - t07
     - BUFx24, reach 160 um, margins in the settings
     - -31.4 (ROW)
     - +24.2
     - Banks tapped from the trunk's end, 20 ps before the flops by the
       estimate; own clock report: skew 70.2 ps at SS, over 60.
   * - t08
     - lead bound at 45 ps before the latest register
     - 
     - 
     - stopped: the bound did not bind and would have repeated t07
   * - t09
     - lead bound at 24 ps before the latest register
     - -34.5
     - 
     - stopped: the second pass took a farther tap whose delay to the banks
       was 147 ps where the first's was 117, and left them 13 ps after the
       flops
   * - t10
     - the twelve nearest taps tried, and the one whose measured arrival at
       the banks comes nearest kept (this commit's settings)
     - -33.6 (ROW)
     - +7.3
     - banks 5 ps before the predictor's flops by the estimate after the
       tree (aim 302.5, clocked at 305.5 ps); 0 ends miss after routing
   * - t11
     - taps kept to nets before any clock gate (this commit, to the tree)
     - 
     - 
     - the same tap as t10 (``clknet_1_0__f_clk_trunk_net_1``, banks at
       305.5 ps); stopped there

Sign-off of t06
---------------

``signoff run --only slack,electrical`` on t06's base and ECO layouts:

.. list-table:: t06 by sign-off at SS, against release 1.0 (s06)
   :header-rows: 1

   * - Figure
     - s06 base
     - t06 base
     - s06 ECO
     - t06 ECO
   * - Setup SS
     - -17.2 ps, 47 ends, 0.324 ns
     - -7.0 ps, 18 ends, 0.064 ns
     - -79.6 ps, 260 ends, 4.597 ns
     - -7.9 ps, 20 ends, 0.115 ns
   * - Worst class
     - ``disp_valid`` to bank enables
     - bank data to ``row_pred_lat``
     - ``wk_preg_q`` to the scoreboard
     - bank data to ``row_pred_lat``
   * - Next class
     - -6.3 ps (predictor's training registers)
     - +26.5 ps (ROW)
     - -71.8 ps (``stage_dst`` to the scoreboard)
     - +12.0 ps (ROW)
   * - Hold (worst corner)
     - +1.0 ps
     - +6.8 ps
     - +2.6 ps
     - +6.5 ps
   * - Electrical
     - pass
     - pass
     - 5 slew pins at 383 ps
     - pass

The only class below +26 ps in t06's base is the predictor's data half:
the bank's 240 ps read (218 ps with the 10% derate of its typical-only
view), the compare, the select of each lane's bank and the latency select,
in the half cycle from the falling edge, with the banks clocked 7 ps after
the flops that take the latency::

    u_lpred.g_bank[0].u_sram.u_macro/rd_out[1] to u_lpred.row_pred_lat[1]
    -0.007034 ns, 18 of 23187 endpoints miss, by 0.06446 ns in all

What the kit update cost, by class (t06 at SS by sign-off; ECO less base):

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - ECO
     - Cost
   * - Bank data to ``row_pred_lat``
     - -7.0
     - -7.9
     - 0.9
   * - ``row_op`` to ``alloc_target``, ``write_stamp``, ``prev_stamp``
     - +36.8 to +78.9
     - +12.0 to +16.6
     - 24.8 to 62.3
   * - ``prev_stamp`` to ``write_stamp``, ``alloc_target``
     - +30.8, +31.7
     - +15.2, +15.5
     - 15.6, 16.2
   * - ``head_row`` to ``ins_row``, ``ins_rrow``, ``row_src_now``
     - +34.3 to +51.2
     - +19.6 to +27.7
     - 14.7 to 23.5
   * - Ports to the predictor's ``read_word``
     - +40.9, +44.3
     - +21.2, +21.4
     - 19.7, 22.9
   * - ``uop_q`` to ``entry_ready`` and the scoreboard
     - +53.9, +70.6
     - +30.4, +37.1
     - 23.5, 33.5

The ECO swapped 11,621 banned cells (in the layout tool's view the swaps
with the new wire capacitance took the worst from -11.5 to -16.7 ps, and
its repair to -13.4 ps). The bank's data half lost under 1 ps, since its
wire is short and its time is the macro's; the ROW and head classes lost 15
to 62 ps, most of it wire. Of the 39 cells on the data side of the five worst
ECO paths, 34 are SLVT already; the rest are the four LVT capturing flops
and one RVT gate, so a threshold swap has little left there; the share of SLVT in t07's whole layout is 13.8% against 32%.

Sign-off of t10
---------------

t10 has this commit's settings, but for the restriction of the banks' taps
to nets before any clock gate, which came after it (t10's tap is one of
them). By ``signoff run --only slack,electrical`` its base meets setup at
SS: +12.4 ps, from the same bank data to ``row_pred_lat``, with every other
class at +27.2 ps or better (ROW next). Hold is +6.8 ps, electrical passes,
and TT and FF have more. The pending row of setup at SS then failed as
stale ("nothing fails under the pending row"), which is how this run ends
in SIGNOFF FAIL.

.. list-table:: t10 at SS by sign-off
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup SS
     - +12.4 ps
     - +9.2 ps
   * - Next class
     - +27.2 ps (``row_src_stamp`` to ``alloc_target``)
     - +11.4 ps (``row_op`` to ``alloc_target``)
   * - Hold (worst corner)
     - +6.8 ps
     - +6.7 ps
   * - Electrical
     - pass
     - pass

Both levels meet setup and hold at SS, and electrical, by these partial
runs; both end in SIGNOFF FAIL only on their pending rows of setup at SS,
which nothing fails under any more, and those rows are removed in this
commit. The kit update cost 3.2 ps on the bank's data path and 9 to 27 ps
on ROW's classes, whose worst went from +27.2 to +11.4 ps.

The own checks on t10's layout all pass: equivalence (151 s), scan shift
(16 chains, 10,904 flops), the four-state check, the Vt mix (14.75% SLVT),
the floorplan check on the placed design (0 misses), and the clock report
(insertion and skew 341.3 and 47.7 ps at SS, 276.0 and 45.6 at TT, 242.2 and
45.5 at FF). Its ECO (layout tool): swaps -34.1 ps, repaired +1.6 ps,
12,314 swapped, 231 resized, 257 added. The ECO's own checks pass on banned
cells (0), changes (12,802), the frozen die, macros and pins, the clock
report (351.3 and 51.9 ps at SS) and the Vt mix (14.64%), and its floorplan
check on the routed ECO DEF misses on utilization: 71.0% against the
check's 50 to 70% (the base's routed DEF reads 70.6%, its placed one 64.9%).
The repairs at 60 and 65 ps of margin and 20 times area took about 6 points
of core. That check first also missed three scan chains, which ran through
clock inverter cells (CKINVDC) that the repair had put on data nets; the
check now sees through them, and then finds every chain whole.

Own checks of t07
-----------------

On t07's final layout ``make -k clock-report checks check-floorplan``
passed equivalence (the final netlist against the RTL, with the banks'
inverted clock, 154 s), scan shift (16 chains, 10,904 flops), the
four-state check after reset, the Vt mix (13.79% SLVT) and the floorplan
check (0 misses), and failed the clock report at SS: skew 70.2 ps against
60 (insertion 345.3 ps, earliest 275.1 ps, at the banks; TT 51.4, FF
47.1 ps). t06, with its banks 7 ps late, had 41.1 ps at SS. Its ECO (layout
tool): swaps -10.0 ps, repaired +5.2 ps, 13,609 swapped, 347 resized, 162
added.

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants`` on commit 25cc13e
passed (the bars are met), with five survivors that the bench, now locked,
does not catch: a tag bit of bank 5 stuck at 0 in the bank compare
(``u_lpred.read_tag[5]``), the timed-set condition ``~short_lat`` stuck at 1,
bit 6 of a stage's middle tag lines stuck at 1, the reset value of
``stage_high``, and an array read enable stuck at 1 at the head's flush
register. They are listed as weaknesses of the bench.

What is left
------------

Release 1.1 needs a whole sign-off run of both levels from a clean checkout
of this commit, with the ECO own check of utilization (71.0% against 50 to
70%) settled, and the 48 ps margin of the base, which t10 misses by 35.6 ps.
Two classes stand between the base and that margin. The predictor's data
half is bounded by the half cycle: with the banks clocked as early as the
skew limit of 60 ps allows (5 ps before the predictor's flops by the
estimate), it reaches +12.4 ps, and a further gain needs the latency select
out of that half (ROW would take the predicted-miss bit and pick the latency
itself) or a faster read. ROW's paths start with the subtraction of the head
from each stamp (240 ps of t04's 947 ps path from ``u_rowcalc.head`` to
``alloc_target``), which offsets formed in RT, or kept in the ready-time
table, would take out.
