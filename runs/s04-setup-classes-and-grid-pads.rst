Setup classes of s03 and the grid's via pads (s04)
==================================================

s03 missed setup at SS by 21.2 ps on 98 endpoints and left 549 markers of
M7.W.3. The failing paths of the s03 layout were read again (its routed
database with sign-off's SS parasitics, the func constraints and the
layout tool's report of failing paths), and each class was fixed where its
cause was found. The whole sign-off run s04 (commit 1ad51c2, ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone) took these fixes.

Where the time goes in s03
--------------------------

The worst path of each failing register, at SS, in ps. *Skew* is the
capture clock against the launch clock, on-chip variation included (for a
port, against the mean arrival that the port budget counts from). *Length*
against *distance* is how far the wire runs against the straight line from
start to end.

.. list-table::
   :header-rows: 1

   * - Class, worst end
     - Slack
     - Skew
     - Logic
     - Buffers
     - Wire
     - Gates
     - Distance / length (um)
   * - Predictor address, ``g_bank[2]`` ``addr_in`` from ``disp_uop[164]``
     - -22.1
     - -42.9
     - 377.6
     - 20.6
     - 63.0
     - 10
     - 167 / 209
   * - Predictor address, ``g_bank[0]`` ``addr_in`` from ``disp_uop[548]``
     - -20.7
     - -47.5
     - 269.7
     - 116.4
     - 66.2
     - 7
     - 259 / 266
   * - Predictor wait registers, ``wait_word`` from ``disp_uop[548]``
     - -19.0
     - -54.2
     - 269.1
     - 126.7
     - 65.4
     - 10
     - 222 / 238
   * - Head, ``entry_ready[10]`` from an array macro's read data
     - -17.7
     - -35.3
     - 429.1
     - 74.8
     - 129.0
     - 10
     - 126 / 158
   * - ROW stamps, ``u_rtt.write_stamp`` from a dispatch lane register
     - -11.7
     - -46.5
     - 679.2
     - 35.4
     - 69.0
     - 27
     - 35 / 119
   * - Head scoreboard, ``u_head.board`` from ``wk_preg_q[0]``
     - -8.2
     - -2.5
     - 452.2
     - 171.9
     - 213.1
     - 9
     - 53 / 238

*Predictor address.* The budget of a path from a dispatch port to a bank
pin is 952 ps less 380 ps of input delay, 30 ps of uncertainty and the
bank's 50 ps of setup, or 492 ps. On-chip variation on the two clock paths
(5% of about 300 ps each, late at the reference register and early at the
bank) takes another 43 ps, which leaves 449 ps for the wire from the port
and ten gates of bank grant and address select. s03 spent 471 ps::

    0.7003 ^ input external delay
    0.7122 ^ disp_uop[164] (in)
    0.7328 ^ input1739/Y (BUFx12f_ASAP7_75t_SL)        at (130.5, 128.5)
    0.7917 ^ remap54798/Y (AND2x6_ASAP7_75t_SL)         at (40.2, 128.3)
    0.9057 v remap55287/Y (AND2x4_ASAP7_75t_R)          at (27.5, 116.4)
    1.1649 v _158077_/Y (AO21x2_ASAP7_75t_R)            at (27.6, 115.3)
    1.1716 v u_lpred.g_bank[2].u_sram.u_macro/addr_in[3] (bank at 30.7, 43.2)
    1.1504   data required time
    -0.0212  slack (VIOLATED)

The predictor banks stand against the west edge in two rows (y = 43 to 85
and 86 to 128 um). The grant and address logic sits in the channel east of
the north row at y = 112 to 118 um, and the south row (banks 0 to 3) is the
farther one, reached by a 30 to 70 um wire from the last AO21x2. The
start of the worst paths is the cause: ``disp_uop[164]``, ``[292]``,
``[420]``, ``[548]`` and ``[676]`` are bit 36 of each lane, the load bit,
which selects the banks and the wait registers. The pin script put each
lane's thread and PC bits over the predictors but left the load bit with the
other dispatch fields east of the table, up to 260 um from the banks
(``disp_uop[548]`` at x = 217 um).

*ROW stamps and row arithmetic.* ``u_rtt.write_stamp`` and
``u_rowcalc.alloc_target`` end 23 to 27 gates behind their registers within
35 um: logic depth, not wire. The head's scoreboard compares are the
opposite, nine gates with a wire 4.5 times longer than the straight line,
since each wakeup tag fans out to every entry's compare.

Trials before s04
-----------------

r10 (commit 6dd981c) clocked each predictor bank through two delay
buffers, since the banks' read data reached its registers with 195 ps in
hand. After the tree, setup at SS was -18.3 ps (s03: -60.8 ps) and after
global routing -17.1 ps (s03: -53.1 ps), both from a load bit, but the banks
then stood 80 ps after the mean arrival at FF, and they ask 50 ps of hold at
every corner::

    u_lpred.g_bank[3].u_sram.u_macro/addr_in[3]  348.12  299.66  -48.46 (VIOLATED)

Repair at global routing left 1,324 endpoints missing hold, since padding
them would take setup slack on the same cells, and detailed routing ended
at -70.9 ps of setup and -70.5 ps of hold. r10 was stopped in the routed
repair and the delay buffers were taken out.

r11 (commit 3afc672, to placement only) moved the six load bits to the
predictor pins. At placement, on estimated wires and an ideal clock, the
bank inputs read -136.0 ps against r10's -155.8 ps, and the other groups
moved by up to 80 ps either way, which is within what one placement draw
differs from the next.

Fixes in s04
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Why
   * - Predictor address, enables and wait registers
     - each lane's load bit stands with the predictor fields at the west
       end of the north edge
     - it was the start of the worst paths, up to 260 um from the banks
   * - Every class
     - routed repair for any gain, which also shortens late nets that go
       round and moves late registers' clocks at a narrow miss
     - s03's routed repair stopped 28 ps short, with rounds of small gain
       left unrouted
   * - Every class
     - repair prices 1% of period at 20% of area
     - the outline is frozen and s03 left 8,775 um2 of rows free, where
       repair had stopped on the default price
   * - M7.W.3
     - the M5 to M8 stacks' cuts at a pitch of 78 nm in x
     - the stacks' M7 pads were 192 nm wide (three cuts at 80 nm), six
       times the M7 minimum width, which the rules forbid; at 78 nm they are
       188 nm with the same cuts, so the drop is unchanged (2.00/1.88% for
       the placed r06 in the flow's analysis, against 2.74/2.63% with
       0.12 um straps)

The ROW stamps and row arithmetic (23 to 27 gates) and the head's
scoreboard compares (a 4.5 times detour) have no layout fix in s04 beyond
the repair settings.

Shift mode also changed: it no longer holds ``scan_en`` by case analysis,
so sign-off times every path from ``scan_en`` at 10 ns, which is the proof
of the flow's relaxed ``scan_en`` exceptions.

Result of s04
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s03
     - s04
   * - Setup at SS, func (sign-off)
     - -21.2 ps, 98 endpoints, -0.80 ns in all
     - -17.2 ps, 47 endpoints, -0.32 ns in all
   * - Worst path
     - ``disp_uop[164]`` (load bit) to bank 2 address
     - ``disp_valid[5]`` to bank 7 enable
   * - Setup at SS after the tree / after global routing (flow)
     - -60.8 / -53.1 ps
     - -105.2 / -44.4 ps
   * - Routed repair, last round kept (flow's extraction)
     - -28.2 ps
     - -20.7 ps
   * - Global-route overflow (tracks)
     - 1,261
     - 21,187 (detailed routing still ended clean)
   * - M7.W.3 markers
     - 549
     - 0
   * - IR drop, VDD / VSS
     - 2.14 / 1.92%
     - 2.14 / 1.92%
   * - Clock insertion at SS / TT / FF (own report)
     - 349.8 / 285.2 / 253.3 ps
     - 343.5 / 280.1 / 247.3 ps
   * - Clock skew at SS / TT / FF (own report)
     - 47.1 / 46.0 / 47.6 ps
     - 42.5 / 40.7 / 41.8 ps
   * - SLVT share (own check)
     - 12.98%
     - 12.61%

The verdict was::

    SIGNOFF FAIL cuatrix_iq (not signed off): 21 passed; failed: crossings, drc, clocks, sdc,
    constrained, exceptions; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power at TT on the workload was 193.8 mW. Hold passed at every corner and
mode (+1.0 ps at FF). Shift mode times ``scan_en`` now: its worst setup
paths start there, into the pclk flops, at +5.05 ns at SS.

The clocks, sdc, constrained and exceptions checks share one timing session
a mode at SS, and both had not finished within the command's 60 minutes::

    error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

In s03 they passed. In s04 the machine also carried the development runs
of the ECO and of the hand-off views and the bench at 12 slots, so the
sessions ran slower; the next whole run goes on an idle machine. These four
checks are unjudged for s04, which counts as a failure.

The sign-off lines::

    fail setup/func/SS: -0.017195 ns (at least 0), disp_valid[5] to
    u_lpred.g_bank[7].u_sram.u_macro/ce_in; 47 of 22104 endpoints miss, by 0.3239 ns in all
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M7.W.3: nothing fails under the pending row
    PASS  ir           2 of 2 items passed
    FAIL  crossings    6 of 7 items passed
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: preset_n (asynchronous)
            to u_regs.u_preset_sync.sync_q[0] (pclk), rst_n (asynchronous) to u_rst_sync.sync_q[0] (clk)

The via pitch cleared M7.W.3 at no cost in drop. The DRC check failed only
on the pending row, now removed. The crossings check failed because shift
mode, with ``scan_en`` now free, lets the reset inputs reach their
synchronizers there too; the configuration now has a reset entry for shift
mode, and ``signoff run --only crossings`` on the s04 layout with it
passes. The load bits by the predictor took the worst path off them; the
valid bits, which stand east of the table with the other dispatch fields,
now start the worst paths, the same class. In the flow's view after
routing::

    u_lpred.g_bank[7].u_sram.u_macro/ce_in   disp_valid[2]   -21.4 ps   11 gates, 82 um apart, 206 um of wire
    u_head.board                             wk_preg_q[16]   -15.7 ps   10 gates, 84 um apart, 276 um of wire
    u_rtt.write_stamp                        prev_stamp[7]    -7.4 ps   27 gates, 19 um apart

Global routing overflowed far more than in s03 or r10 (1,270 tracks),
which had the load bits east. The six pins alone are few, so the placement
that they pulled west is the likelier cause, but the congestion map has not
been read. Detailed routing ended with no violation.

Next, by the same reading: the six ``disp_valid`` bits with the predictor
fields, and for the head's compares and ROW's stamps, placement bounds or
an RTL change with the report as its reason.
