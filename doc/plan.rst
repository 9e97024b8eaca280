Cuatrix-IQ plan
===============

Cuatrix-IQ is the issue queue of one core of our server processor. Each of
the 64 cores has one, and each core runs two hardware threads. Rename hands the
queue up to six 128-bit micro-ops a cycle. The queue writes each op into the
row of a timed array that matches the cycle in which its operands are expected
to be ready. The head of the array advances by at most one row a cycle, and
only once the head row is empty. Only the two head rows are held in flops, and
only they see tag wakeup and issue selection. Up to six ready ops a cycle leave
on six issue ports to register read.

The expected ready row of an op comes from two places. A flop-based ready-time
table (RTT) keeps a 6-bit stamp for each of the 192 physical registers, and a
PC-indexed load-latency predictor gives the expected latency of loads. The
block is laid out flat on ASAP7 and runs at 1.05 GHz (952 ps) at the SS corner
(0.63 V, 100 C).

This document describes how the block is built. What is seen at the ports and
in the APB registers is given in Cuatrix-IQ interface, and is not repeated
here.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Size
   * - Dispatch lanes, issue ports
     - 6 and 6
   * - Timed array
     - 64 rows of ``SLOTS`` slots (6 in this build), in 2 x ``SLOTS``
       ``fakeregfile_64x64`` macros
   * - Issue buffer
     - 2 rows of ``SLOTS`` entries, in flops
   * - Ready-time table
     - 192 entries, 12 read and 7 write ports, in flops
   * - Load-latency predictor
     - 8 ``fakeram7_256x32`` macros, four for each thread
   * - Clocks
     - ``clk`` (952 ps) and ``pclk`` (10 ns, asynchronous)
   * - Estimated size at ``SLOTS`` = 12
     - about 13,900 flops and 89,000 cells before scan and repair

Pipeline
--------

Cycle numbers count from the dispatch transfer, which is cycle 0. H is the
head row index. It is a row number modulo 64 and can advance once a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - ``disp_*`` is registered at the north edge. The predictor registers
       the group's bank grant, lowest load first, and each bank's word and
       tag.
   * - 1
     - RT
     - Predictor bank read on the falling edge, tag compare in each bank
       and the miss bit of each load. RTT read on 12
       ports. In-group and group-to-group source and destination compares.
       Scoreboard clear of the group's destinations.
   * - 2
     - ROW
     - Loads' latencies from their miss bits. Target row, destination
       stamps, caps, and the RTT write on 6 ports.
   * - 3
     - ALLOC
     - Targets below the current H + 5 are raised to it. Slot search and
       occupancy update, in one cycle.
   * - 4
     - INS
     - Insert crossbar. The macros are written at the end of the cycle.
   * - 5
     - head
     - The read address of the next row H + 2 is presented, chosen by this
       cycle's advance.
   * - 6
     - head
     - Read data. Valid and thread bits come from the occupancy flops and
       source readiness from the scoreboard and this cycle's wakeups. The row
       is loaded as row H + 1 at the end of the cycle.
   * - 7
     - select
     - Issue select from rows H and H + 1 into the issue registers.
   * - 8
     - issue
     - ``iss_*`` is valid.

The op is held in flops at the end of cycles 0 to 3, which is four stages of
6 x 128 bits. From cycle 4 it lives in the macros until its row reaches the
head.

Take an independent op in an idle queue as an example. Its sources read
"ready now" in RT, and ROW gives it the floor row H + 6. The head advances in
each cycle because the rows are empty, so in ALLOC the head has moved on by
one and the op sits at the new H + 5. It is written at the end of cycle 4,
its row is read in cycle 6, and it is selected in cycle 7 and seen on its port
in cycle 8. The section `Placement by ready time`_ shows why no row nearer the
head can be used.

Units
-----

Each unit is one SystemVerilog module with the name below. ``SLOTS`` is passed
down from the top, ``cuatrix_iq``, to the units that need it. The units of
the ``clk`` domain take ``clk`` and, where they need them, ``reset`` and
``scan_en``. ``reset`` is the synchronized ``rst_n``, active high, and it is
used synchronously. Only control flops are reset. Payload flops (op bits, and
stamps that a valid bit qualifies) have no reset.

The estimates are for ``SLOTS`` = 12, before scan insertion and timing repair.

.. list-table::
   :header-rows: 1
   :widths: 12 6 34 28 8 8

   * - Unit
     - Cycles
     - Function
     - Main state
     - Flops
     - Cells
   * - ``iq_dispatch``
     - 0 to 3
     - Input register, payload stages of cycles 1 to 3, in-group and
       group-to-group dependence compares, west-edge flush register
     - 3 x 6 x 128 payload bits and the compare results
     - 3,100
     - 5k
   * - ``iq_rtt``
     - 1, 2
     - Ready-time table, 12 read and 7 write ports
     - 192 x (6-bit stamp, pending, missed)
     - 1,550
     - 25k
   * - ``iq_lpred``
     - 0, 1
     - Predictor control and training, 8 ``fakeram7_256x32`` behind
       ``iq_sram_sp``
     - One waiting training write for each thread, init sweep counter
     - 150
     - 2k
   * - ``iq_rowcalc``
     - 2
     - Target row, destination stamps, group-to-group bypass
     - Previous group's stamps, ALLOC targets
     - 600
     - 4k
   * - ``iq_alloc``
     - 3
     - Column dealing, slot search, occupancy, credit
     - 64 x 12 valid and 64 x 12 thread bits, ``disp_ready``
     - 1,700
     - 8k
   * - ``iq_insert``
     - 4
     - Seven-source insert crossbar to the 12 slot columns
     - Payloads of cycle 3 (7 x 128 bits)
     - 1,000
     - 10k
   * - ``iq_array``
     - 4 to 6
     - 2 x ``SLOTS`` ``fakeregfile_64x64`` (12 in this build) behind
       ``iq_sram_2p``, read and write addressing
     - Read address
     - 100
     - 1k
   * - ``iq_head``
     - 6, 7
     - Issue buffer, scoreboard, wakeup compare, select, advance,
       reinsertion, east-edge wakeup and load-outcome registers
     - 2 x 12 x 128 payload bits with entry state, 192 ready bits, timed
       wakeups, reinsertion register
     - 4,400
     - 30k
   * - ``iq_issue``
     - 8
     - Six issue registers at the east edge
     - 6 x (valid, 128 bits)
     - 780
     - 1k
   * - ``iq_regs``
     - APB
     - APB slave, handshake crossing, ``CONFIG`` and event counters
     - ``CONFIG``, eight 32-bit counters, handshake state
     - 500
     - 3k
   * - Wrappers
     -
     - ``iq_sync`` (two-stage synchronizer), ``iq_icg`` (ASAP7 ICG cell),
       ``iq_sram_2p``, ``iq_sram_sp``
     -
     -
     -

The total is about 13,900 flops and 89,000 cells. Two units carry most of the
logic. The RTT's 12 read ports are 96 multiplexers of 192 inputs each (12 ports
of 8 bits), about 18,000 two-input mux equivalents. In the head, each of the six
ports selects one of 24 buffer entries of 128 bits, which is again about 18,000
mux equivalents.

The top instantiates ``u_dispatch``, ``u_rtt``, ``u_lpred``, ``u_rowcalc``,
``u_alloc``, ``u_insert``, ``u_array``, ``u_head``, ``u_issue`` and
``u_regs``, and ``u_rst_sync`` for ``rst_n``. The array macros are
``u_col<c>_lo`` (bits 63:0) and ``u_col<c>_hi`` (bits 127:64) for column c,
and inside each wrapper the macro instance is ``u_macro``. Layout scripts
find the macros by their master name.

The units meet at these boundaries. Each signal is registered at the cycle
given, unless it is a head signal that is used in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - From
     - To
     - Signals
     - Cycle
   * - ``iq_dispatch``
     - ``iq_rtt``, ``iq_rowcalc``, ``iq_alloc``, ``iq_insert``
     - ``rt_*``, ``row_*`` (with ``row_ig_*`` and ``row_gg_*``), ``alloc_*``
     - 1, 2, 3
   * - ``iq_dispatch``
     - ``iq_head`` (through the top)
     - Scoreboard clear ``sbclr_valid``, ``sbclr_preg`` from ``rt_*``
     - 1
   * - ``iq_rtt``, ``iq_lpred``
     - ``iq_rowcalc``
     - ``row_src_now``, ``row_src_stamp``, ``row_pred_miss``
     - 2
   * - ``iq_rowcalc``
     - ``iq_rtt``, ``iq_alloc``
     - ``rtt_wr_*`` in cycle 2, ``alloc_target`` in cycle 3
     - 2, 3
   * - ``iq_head``
     - ``iq_alloc``, ``iq_insert``
     - Reinsertion register ``reins_*``, answered by ``reins_taken``
     - 3
   * - ``iq_alloc``
     - ``iq_insert``
     - ``ins_*``, the chosen row and column of each lane and of the
       reinsertion
     - 4
   * - ``iq_insert``
     - ``iq_array``
     - ``wr_en``, ``wr_row``, ``wr_data``, one write for each column
     - 4
   * - ``iq_array``, ``iq_alloc``
     - ``iq_head``
     - ``rd_data``, ``rd_valid``, ``rd_thread`` of row H + 2
     - 6
   * - ``iq_head``
     - ``iq_rtt``, ``iq_rowcalc``, ``iq_alloc``, ``iq_array``
     - ``head_row``, ``head_advance``
     - every cycle
   * - ``iq_head``
     - ``iq_rtt``, ``iq_lpred``
     - Registered ``wk_*_q`` and ``lm_*_q``
     - port cycle + 1
   * - ``iq_head``
     - ``iq_issue``
     - ``sel_valid``, ``sel_uop``
     - 7
   * - ``iq_dispatch``
     - ``iq_rowcalc``, ``iq_alloc``, ``iq_head``
     - ``flush_valid``, ``flush_thread``
     - flush cycle + 1
   * - ``iq_regs``
     - ``iq_rtt``, ``iq_lpred``, ``iq_head``
     - ``cfg_miss_dist``, ``cfg_head_wait``, ``cfg_hit_lat``, ``cfg_pred_en``
     - static
   * - all units
     - ``iq_regs``
     - ``ev_*`` event counts
     - any

Measured size
~~~~~~~~~~~~~

Trial synthesis (slow corner, registers kept by name) gave these counts by
unit instance. The first run at ``SLOTS`` = 12 came to 118,942 cells, above
what the sign-off machine fits in one level, so ``SLOTS`` was set to 6 (see
`Sizing parameter SLOTS`_). The table is from the synthesis of the
first-placement runs (runs p01 to p06).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 12
     - Flops at 12
     - Cells at 6
     - Flops at 6
   * - ``iq_dispatch``
     - 5,182
     - 2,414
     - 5,177
     - 2,414
   * - ``iq_rtt``
     - 26,096
     - 1,710
     - 26,560
     - 1,710
   * - ``iq_lpred``
     - 944
     - 118
     - 1,083
     - 120
   * - ``iq_rowcalc``
     - 10,270
     - 72
     - 13,137
     - 78
   * - ``iq_alloc``
     - 18,265
     - 1,620
     - 9,987
     - 854
   * - ``iq_insert``
     - 1,792
     - 896
     - 1,792
     - 896
   * - ``iq_array``
     - 6,739
     - 0
     - 3,402
     - 0
   * - ``iq_head``
     - 36,038
     - 4,552
     - 24,675
     - 2,968
   * - ``iq_issue``
     - 10,953
     - 774
     - 6,873
     - 774
   * - ``iq_regs``
     - 1,803
     - 418
     - 1,714
     - 430
   * - Total
     - 118,910
     - 12,576
     - 95,248
     - 10,249

Gates are counted with the register they feed, so the select multiplexers of
the head appear partly under ``iq_issue``.

Placement by ready time
-----------------------

ROW places each op by the rows at which its sources are expected to be ready.
It takes these from the RTT, from the previous group and from older ops of the
same group.

Ready-time table
~~~~~~~~~~~~~~~~

Each RTT entry holds a 6-bit stamp (an absolute row, modulo 64), a pending bit
and a missed bit. RT reads both sources of all six lanes, which uses all 12
read ports. A read returns one of three answers.

.. list-table::
   :header-rows: 1

   * - Entry state
     - Read in RT gives
   * - missed = 1
     - H + ``MISS_DIST``, with H as seen at the read
   * - pending = 1, missed = 0
     - The stamp
   * - neither, or source invalid, or register above 191
     - Ready now

The entry is written as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Port
     - Effect on the entry
   * - ROW writes a destination stamp
     - 6 ROW ports
     - stamp = the op's row + latency, pending = 1, missed = 0
   * - Load-outcome message with ``lm_miss`` = 1
     - port 7
     - stamp = H + ``MISS_DIST``, pending = 1, missed = 1
   * - Wakeup tag of the register
     -
     - pending = 0 and missed = 0
   * - The head advances while stamp = H
     -
     - pending = 0

When several events meet on one entry in one cycle, the ROW write wins over
the load miss, the load miss over the tag, and the tag over the pending clear.
After a ``clk`` reset all entries read as ready now.

A tag clears the pending bit as well as the missed bit. If it cleared only the
missed bit, a consumer dispatched after an early tag would still be placed at
the old stamp and would miss the eight-cycle latency of Cuatrix-IQ interface,
Readiness and issue.

ROW computes, for each op, the offset of each source's stamp from the H of the
ROW cycle, and a source that reads ready now counts as 0. The target row is
the largest of these offsets and 6. The
destination stamp is the target plus ``lat`` (0 is taken as 1), or plus the
predicted latency for a load. Rows and stamps are capped at H + 62.

The offset-63 rule
~~~~~~~~~~~~~~~~~~

A stamp is read in RT and used a cycle later in ROW, and the head can advance
in between. Say a producer's stamp is 17, and the head is at 17 when a consumer
reads the entry in RT, with the pending bit still set. The head advances at the
end of that cycle, so in ROW H = 18 and the stamp sits at offset 63. Taken at
face value, the consumer would be placed 63 rows ahead and would issue about 60
cycles late.

A pending stamp is never more than 62 rows ahead of the head when it is
written, and the head only moves forward, so a stamp read in RT is at offset 0
to 62. One advance before ROW takes this to -1 to 61. An offset of 63 can
therefore only be a stamp that the head has just reached, and ROW reads it as
ready now. This is why rows and stamps are capped at H + 62 and not H + 63.

The H + 5 bound and the H + 6 floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nearest row that ALLOC can use is H + 5. This follows from the two-port
macros and the one-row-a-cycle head.

#. ALLOC places an op in row r in cycle 3, and the macro write lands at the
   end of cycle 4.
#. A macro read returns the row whose address was sampled at the previous
   edge. A read and a write of one address at one edge return the old data, so
   the address of row r must be sampled at the end of cycle 5 or later, and the
   data comes in cycle 6 at the earliest.
#. The row read in cycle k is H + 2 of that cycle. The head moves at most one
   row a cycle, so in cycle 5 the row read can be at most H + 4 of cycle 3,
   and in cycle 6 at most H + 5.
#. So row H + 4 could be read in cycle 5 from an address sampled at the same
   edge as the write, and would return stale data. Row H + 5 cannot be read
   before cycle 6.

An op at H + 5 is loaded into the buffer at the end of cycle 6, selected in
cycle 7 and seen on its port in cycle 8. This uses the whole latency budget.
Any added stage would need a bypass from the write to the head.

ROW uses a floor of H + 6, one more than ALLOC's bound, because the head can
advance once between ROW and ALLOC. Take a producer P with ``lat`` = 3 and
ready sources, in a cycle where ROW sees H = 10. With a floor of H + 5, ROW
would give P row 15 and write stamp 18. If the head advances before ALLOC, ALLOC
sees H = 11 and raises P to row 16, so P's result is ready at 19 while the
stamp says 18. A consumer in the next group is placed at row 18 and holds the
head for a cycle. With the floor at H + 6, P gets row 16 in ROW and stamp 19,
and after at most one advance ALLOC does not need to raise it.

Dependences inside a group and between groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTT write of one group lands at the end of its ROW cycle, after the next
group has read the RTT in RT. ROW therefore bypasses the previous group's
destination stamps from its registers. RT finds, for each source, the
youngest valid lane of the group in ROW in the same cycle with that
destination (``row_gg_*``), which is used only when the source has no
producer in its own group. Like the table's read ports, these compares and
the in-group ones skip sources without ``src_v`` and registers above 191.

Within a group, a source sees its youngest older producer in the group
(``row_ig_*``), and a chain of such producers can run through every lane. A
lane's row is the largest of its terms. The lane's own term is the larger of
its sources that have no producer in the group, raised to H + 6. Each older
lane with an in-group path to it adds a term, which is that lane's own term
plus the latencies along the path (the older lane's and those of every lane
between). The terms stand for the whole chain, however deep it is, so ROW
needs one compare of terms and no recursion. Every latency in these sums
takes ``lat`` = 0 as 1, and the loads' ``HIT_LAT`` and ``MISS_DIST`` are the
effective values of ``CONFIG``. A chain whose expected ready row lies more than
62 rows ahead is capped at H + 62 like any other op, since the array has no
row beyond it.

RT finds the paths. For each pair of lanes it tries every set of the lanes
between them (up to 16 for lanes 0 and 5) and keeps the sets in which each
lane produces a source of the next. Latencies are never negative, so the
longest path is always a set that no other valid set contains. Each source
has at most one producer in the group, so a lane has at most two, and
between lanes up to four apart that leaves at most two such sets. RT keeps
both: the highest valid set by number, which is always one of them because a
set numbers below every set that contains it, and the lowest of the sets that
no other valid set contains. The
predictor's latencies are known only at the end of RT, so ROW adds up the
latencies of both sets with the predictor's answers and takes the larger.
Lanes one or two apart have only one such set.

Lanes 0 and 5 can be joined by up to four such sets (lanes 1 and 2 both
reading lane 0, lanes 3 and 4 both reading lanes 1 and 2, and lane 5 reading
lanes 3 and 4). Where there are more than two, RT keeps instead the longest
set with every load at ``HIT_LAT`` and the longest with every load at
``MISS_DIST``. One table compares the sums of every two disjoint sets of lanes
1 to 4 for this choice.

For example, with lanes 0, 1, 2 and 3 each feeding the next and ``lat`` = 9,
1, 1 and 1 on ports 0 to 3, lane 3 has the terms of lane 0 (its row plus 11),
lane 1 (plus 2), lane 2 (plus 1) and its own. Lane 0's term is the largest,
and the four ops appear in d + 8, d + 17, d + 18 and d + 19.

The choice of lanes 0 and 5 misses a path only when three or more sets join
them and the predictor answers two loads on them differently. Lane 5 can then
be placed early, and the head holds it for ``HEAD_WAIT`` cycles and reinserts
it at H + 5. Selection still checks the scoreboard, so this costs latency but
not correctness, and it misses the light-load rule of Cuatrix-IQ interface,
Readiness and issue (``make bench-misses``, run ``mixed_chains_five``).

Allocation
----------

Each slot column is a pair of macros with one write port, so one cycle's
inserts must all use different columns. A cycle has up to seven inserts: the
reinsertion lane and dispatch lanes 0 to 5.

Column dealing. Each cycle the ``SLOTS`` columns are dealt to the six dispatch
lanes as evenly as possible, which is two each at ``SLOTS`` = 12. The dealing
rotates by one lane a cycle. A lane's dealt columns are its own for the cycle,
and no two lanes own the same column, so the read, compare and update of the
occupancy stays within one cycle. This is one of the two loops that are fixed
at one cycle.

Slot search. Each lane reads its target row across all columns. A lane takes
a free slot of its own columns there. A lane whose own columns are full in
that row takes a spare column of the row: a column of a lane that has no op
this cycle, one that a lane with room there leaves unused, or one beside the
reserve of a lane without room. The choice is a grid of lanes by columns, in
which a lane's search runs along the columns and a column's claim runs down
the lanes, so its depth is the lanes plus the columns rather than their
product. Only a lane that finds no spare column is bumped, and counts in
``BUMPS``. It searches its reserve, the own column that held the fewest ops
in the last cycle (the lower on a tie, and the only one at ``SLOTS`` = 6),
for the first free row after its target up to H + 62, and failing that the
first from H + 5. Slots in the target row are written through a decoder for
each column, and the searched row only by bumped lanes. The occupancy of a
row is cleared when the row enters the issue buffer, and a flush clears the
valid bits of the flushed thread in all rows.

For example, take a producer with ``lat`` = 7 in lane 0 and its consumers in
lane 1 of the same group and lane 2 of the next group, at ``SLOTS`` = 6. The
rotation gives the second consumer the column that the first one took in
their common row, so it takes a spare column of that row and appears 7 cycles
after the producer, with no bump.

A lane that moves to a spare column can leave its reserve unused while
another lane of the same cycle is bumped and could have taken it. That op is
bumped against the light-load rule of Cuatrix-IQ interface, Readiness and
issue. Rounds of the grid over the reserves of lanes that moved would take
these columns, but each round follows the one before, and the test's traffic
needs up to four, so they do not fit the cycle. ``make alloc-rule`` drives
the allocator alone with random traffic at every ``SLOTS`` from 6 to 16 and
counts these ops (385 of 216,886 at ``SLOTS`` = 6), and the bench's
``two_reader_rows`` (``make bench-misses``) shows the case with two readers of
two producers in consecutive groups.

Reinsertion. A reinserted op takes the column it came from. In that cycle the
dealing starts at that column with a lane that owns two, and that lane keeps
only its other column. At ``SLOTS`` = 6 each lane owns one column, so the
reinsertion waits for a cycle in which its column's lane has no op. A
reinsertion that has waited holds ``disp_ready`` low for one cycle to make
that gap.

Credit. ``disp_ready`` comes from a flop. It is low while any column has fewer
than R = 12 free slots in rows H + 5 to H + 62. R is the number of slots that
a column may still have to take after a decision, counted here step by step
for one column.

#. Groups in flight. The ``disp_ready`` seen in cycle c is computed in cycle
   c - 1 from the occupancy flops, which hold all ALLOCs up to cycle c - 2.
   The groups not yet counted are those in ALLOC, ROW and RT in cycle c - 1,
   the group on the port in cycle c - 1, and the group that this decision lets
   in at cycle c. That is five groups, and each puts at most one op in a
   column, so 5 slots.
#. Rows H to H + 4. These rows lie below the counted window. Rows H and H + 1
   are in the issue buffer and rows H + 2 to H + 4 will reach it. Any op in
   them can be reinserted into the same column in the window. A row has one
   slot in the column, so 5 slots.
#. The reinsertion register. It can hold one op waiting for ALLOC, so 1 slot.

The sum is 11 slots. R is 12, one above it, so the free count may be
registered for a cycle before the compare, should the credit path need it,
and the reserve still holds with a sixth group in flight. Ops that leave the
window by an advance need no reserve, because each advance also brings a free
row into the window at H + 62. An accepted op and a reinserted
op therefore always find a slot, and the pipeline does not stall after
acceptance.

With R = 12, ``disp_ready`` falls once 47 of a column's 58 window rows hold
an op, which is about 80% of the window.

Head, wakeup and select
-----------------------

The issue buffer holds rows H and H + 1, with ``SLOTS`` entries each. On an
advance, row H + 1 shifts to row H and the macro read data (128 x ``SLOTS``
bits) loads row H + 1. The advance is taken when row H holds no op after this
cycle's selection and reinsertion. This is the second one-cycle loop. Its
enable reaches all issue-buffer flops and also chooses, at the pins of the
array macros, between the two read addresses H + 2 and H + 3 that are
prepared ahead. The row read in the next cycle is then always the new H + 2.

The scoreboard holds one ready bit for each of the 192 registers, and all are
ready after reset. The dispatch clear in cycle 1 makes a destination not ready
and cancels any timed set of that register still pending. An op with ``ext`` =
0 that is selected in cycle s sets its destination ready for selection in
cycle s + ``lat``. The timed sets are carried by a delay line or a countdown
for each register. The countdown's fire is held in a flop of its own, set
from the next state, so the scoreboard and the sources' select take it
without the compare of the count. A flush leaves them alone, because an op that has issued
will still produce its result, and its surviving consumers must become ready.
A register that rename gives out again is handled by the dispatch clear, which
cancels the old pending set. A registered tag (port cycle t) makes its
register ready for selection in cycle t + 2. Each tag is registered twice at
the pins: as it arrives, for the entries' compares, and predecoded into 8, 8
and 4 one-hot lines of bits 7:5, 4:2 and 1:0, so that the scoreboard's set
of a register is an AND of three flops. The select ports' destinations are
predecoded the same way from the entries' flops, for the latency-1 sets and
the stage of the timed ones.

Buffer entries compare their sources against both kinds of wakeup every cycle.
The row being loaded compares its sources against that cycle's select and tag
wakeups as well as reading the scoreboard, so that a consumer one row behind a
``lat`` = 1 producer is not missed while it is in flight.

Each port takes the first ready op of row H by slot, then of row H + 1. The
op's ``port`` field binds it to one port. Ops of a flushed thread are not
selected in the cycle after the flush. The selected ops go to the six issue
registers at the east edge.

Reinsertion. The reinsertion lane takes one op a cycle back to the array.
Ops marked by a load miss leave first, to row H + ``MISS_DIST``. Then ops of
row H that are still not ready after ``HEAD_WAIT`` cycles as row H leave, to
row H + 5. No RTT read is spent on them, since RT uses all 12 read ports.

Load misses. The load-outcome message is registered at the east edge. A miss
sets the destination's missed bit and writes its stamp to H + ``MISS_DIST``
through RTT write port 7. Consumers dispatched later are then placed that far
ahead until the load's tag arrives. Buffer entries with a not-ready source
equal to the missed register are marked and reinserted first, except an op
selected in the same cycle. Dependents still in the array are caught when they
reach the head. The missed bit keeps a long miss from sending dependents round
every five rows. Without it, a 105-cycle miss bumps the stamp at most 62 rows,
and once the head passes that stamp the waiting dependents would return to
H + 5 again and again.

Flushes. ``fl_*`` is registered at the west edge, and ``flush_valid`` is high
for one cycle, the cycle after ``fl_valid``. In that cycle the units remove
the flushed thread's ops: the dispatch stages, the occupancy bits, both buffer
rows, the reinsertion register and the row being loaded. ALLOC sets no bit for
an op of that thread in the same cycle. Ops selected in the flush cycle itself
still reach ``iss_*`` in the next cycle (see Cuatrix-IQ interface, Flush).
Rename withdraws the thread's untransferred ops from the cycle after the
flush, so the queue takes any op offered from then on as a new op. The RTT is
not touched by a flush. A stale stamp can only move a later op between rows.

Load-latency predictor
----------------------

Each thread has four ``fakeram7_256x32`` banks (thread t uses banks 4t to
4t + 3), and each bank does one read or one write a cycle. ``pc[1:0]`` picks the
bank and ``pc[9:2]`` the word. A word holds one entry, with a valid bit
(bit 0), the tag ``pc[11:10]`` (bits 2:1) and a miss bit (bit 3). This is the
partitioned organization of Dal Pizzol, "Previsão de Desvios em Arquiteturas
Multitarefa Simultâneas" (UFRGS, 2005), Section 4.3, with one module for each
thread and banks inside a module. Its Section 5.2 measures partitioned tables
within 1% to 12% of fully distributed ones, closest when each thread has a
module to itself. That work is about branch prediction, and its argument is
applied to a table of load latencies.

The bank grant (lowest load of the group first), and for each bank the word
and tag of the load that it serves, are formed from the ports and
registered at the end of cycle 0. The banks are clocked on the falling edge,
so each bank reads its word in the middle of RT. Its data, the compare with
the registered tag in each bank and the select of each lane's bank take the
second half of the cycle, and each load's miss bit is registered at the end
of cycle 1, so ROW starts from flops as before. ROW turns the bit into
``HIT_LAT`` or ``MISS_DIST`` from its own copies of the two fields. The miss
bits take the plain clock, because behind a clock gate they came about
50 ps before the banks' edge and the data's half cycle lost that time. The
port path ends at flops with the 542 ps that the input delay leaves, in
place of the bank pins with their 50 ps of setup. From the flops, the
address has half a cycle, which it needs only in part, and the data the
other half. The banks' clock is tapped so that their edge comes about 30 ps
before the predictor's flops, which gives the data's half that time, and
the bank pins' 50 ps hold is met by the half cycle, without delay cells.

Training writes and the init sweep run one cycle behind the ports, as the
reads do: the east-edge registers of the load-outcome message feed a second
register in the predictor, and the bank sees the sweep state of the cycle
before. Every bank operation therefore meets the same group as when the banks
were addressed from the ports, and the predicted latencies and the events that
the counters see are unchanged. It is ``MISS_DIST`` for a
predicted miss and ``HIT_LAT`` otherwise. A load that loses its bank to a
lower lane of its group, or whose tag does not match, gets ``HIT_LAT``.

A load-outcome message trains its entry with a full-word write in the first
cycle after the init sweep in which the bank is not read. One waiting write
is held for each thread, and a write lost to a full buffer counts in
``PRED_CONFLICTS``. After reset an init sweep writes 0 to all 256 words of the
eight banks in 256 cycles.

Sizing parameter SLOTS
----------------------

``SLOTS`` is the number of slots in a row, which is also the number of slot
columns. It moves the size of the block more than anything else. 12 is
planned, and 6 to 16 are legal. Each slot adds two array macros (468 um2
before their pin channels) and two issue-buffer entries, and with them 128
occupancy bits, one 128-bit write multiplexer and 128 bits of read return.
Trial synthesis at 12 gives the cost of a slot from the counts of the units
that scale with it (``iq_alloc``, ``iq_insert``, ``iq_array`` and
``iq_head``).

Trial syntheses at 6, 8 and 12 put a slot at about 5,300 cells and 390 flops,
plus its two macros, on top of about 62,000 cells that do not scale with
``SLOTS``. Most of that fixed part is the ready-time table's 12 read ports
and ROW. ``SLOTS`` is set within 6 to 16 to come nearest 80,000 instances, and
the design stays below 110,000 synthesized cells, which is what the sign-off
machine fits in one level, although the specification's cell ceiling is
160,000. At 12 the design has 118,942 cells, and even 6 gives about 95,000,
so ``SLOTS`` = 6. The block then has 12 array macros and six slots a row. Six
slots still take a full group of six independent ops a cycle, one a column, so
the throughput target is unchanged. What 6 costs is the reinsertion rule of
`Allocation`_: a reinsertion waits for its column's lane to be empty, and the
queue holds more rows for the same number of waiting ops.

Clocks and resets
-----------------

``clk`` has a period of 952 ps. ``pclk`` is the APB clock, 10 ns, asynchronous
to ``clk``. It may stop between accesses, and runs during either reset.
``CONFIG`` and the counters live in the ``clk`` domain. The two modes are
``func`` and ``shift``. In ``shift`` both clocks run at 10 ns with ``scan_en``
= 1, and in ``func`` ``scan_en`` is held at 0.

The APB side in ``pclk`` talks to the registers through a four-phase,
return-to-zero request and acknowledge handshake through ``iq_sync``. Address,
write data and read data are held stable while they are qualified. The
``pclk`` side starts a request only after it has seen the acknowledge low, and
the ``clk`` side answers only a request that it saw rise after its reset.
The ``clk`` domain's reset state also crosses to ``pclk`` through ``iq_sync``,
so that an access during a ``clk`` reset can end with ``apb_pslverr`` = 1. The
crossings and the two reset inputs are bounded in the constraints by a maximum
delay that ignores clock latency, with hold not checked. They are not cut by
a false path or clock groups.

Each reset input is synchronized in its own domain by a two-stage ``iq_sync``,
and each flop with a reset uses the synchronized reset synchronously. No port
takes a transfer while the logic behind it is in reset. What each reset alone
does is given in Cuatrix-IQ interface, Resets. Their minimum lengths are
derived here.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Reset
     - Domain
     - Minimum
     - Derivation
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles
     - The ``pclk`` side must see the ``clk`` reset before it ends. The reset
       state needs up to three ``pclk`` cycles to pass its two-stage
       synchronizer, since it changes at any phase of ``pclk``. The ``pclk``
       side then takes two more cycles to end a pending access and drop its
       request. Five ``pclk`` cycles are 50 ns, or 53 ``clk`` cycles. With the
       three cycles of the ``clk``-side synchronizer this is 56, rounded
       up to 64, which leaves about 8 cycles of margin.
   * - ``preset_n``
     - ``pclk``
     - 4 ``pclk`` cycles
     - An asynchronous edge needs up to three ``pclk`` cycles to pass the
       two-stage synchronizer, and the reset must then act for one cycle.

Scan and clock gating
---------------------

The block has full scan with 16 chains: 15 in the ``clk`` domain and one in
``pclk`` (chain 15). No chain mixes the two clocks. With about 13,900 flops in
``clk``, a chain is about 900 flops long, and one load at 100 MHz takes about
9 us. The scan ports stand in the RTL with ``scan_out`` tied low. The scan
stage swaps the flops for scan flops after the floorplan and stitches the
chains by location after the first global placement, and ``scan_en`` gets a
buffer tree. Once the clock tree is built, each chain is ordered again by the
tree's leaves, ahead of the timing repair: the flops of one leaf follow each
other, the leaves in the order in which the chain first reached them, and the
chain keeps its flops, its length and both its ends. A shift path between two
flops of one leaf needs no hold cell, where one between two leaves often
does.

ASAP7 scan flops have only a QN output, so each flop inverts the chain. A
pattern comes out of a chain inverted once for each flop it passed, and the
shift test expects each chain's inversion from its length.

No chain ends on a synchronizer's first stage. That stage must drive only its
second stage, so that the wire and load of a scan output never sit on the node
that may be metastable.

Clock gates are ``iq_icg`` instances of an ASAP7 ``ICGx*`` cell. They take
``scan_en`` as test enable, so that all gated clocks run during shift. They
gate the issue-buffer rows, the pipeline payload registers, the RTT entry
groups and the counters.

Floorplan
---------

The die is 260.172 x 132.03 um, long side east-west, and the core sits
2.16 um (eight rows) inside it on every side. The core is 255.852 x 127.71 um,
or 4,738 sites of 0.054 um by 473 rows of 0.27 um. Its size comes from the
first synthesis of the full design at ``SLOTS`` = 6, at 56% starting
utilization (cells and macros over the core area, with the macro pin channels
counted as core).

* Cells take 11,934 um2, and the 10,228 flops add 746 um2 once they become
  scan flops (0.073 um2 more each).
* The 12 array macros are 12 x 8.36 x 28 um = 2,809 um2, and the 8 predictor
  macros 8 x 8.36 x 42 um = 2,809 um2, which gives 5,618 um2.
* Cells and macros are 18,298 um2, and at 56% the core is 32,675 um2. At 2:1
  that is about 256 x 128 um, which whole sites and rows make
  255.852 x 127.71 um.

The present RTL synthesizes to 12,395 um2 of cells with 10,249 flops, which is
18,761 um2 with scan and macros, or 57.4% of this core. The outline is frozen
with the RTL. An estimate made before trial synthesis assumed 24 array
macros in three rows of eight and came to a 275 x 138 um core.

The floorplan fixes only the macros and the ready-time table's region.
Coordinates are in um from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Region
     - Contents
     - Place
   * - West band
     - The 8 predictor macros in four columns by two rows, mirrored so that
       their pins face east. The flush and APB pins on the west edge below
       them.
     - Predictors in x 2.16 to 59.2, y 43.2 to 128.4
   * - Ready-time table region
     - The table's cells, and no others
     - x 59.4 to 130, y 30.24 to 129.87
   * - Array field
     - The 12 array macros in three rows of four, each with a pin channel to
       its west
     - x 132.3 to 198.0, y 17.28 to 114.4
   * - East band
     - Issue buffer, scoreboard, wakeup compare, select and the issue
       registers against the east pins
     - x 198.0 to 258.0, full height
   * - The rest
     - Dispatch stages, ROW, the allocator and the insert crossbar, placed
       freely in the rows left over. The write multiplexers gather at the
       west edge of the field.
     -

Array field. A column is an 8.36 um macro behind an 8.056 um pin channel,
16.416 um in all. The macros are placed in R0, so their pins face west into
the channel. Four columns from x = 140.4 end at 198.01, which leaves the east
band 60.0 um wide. The rows stand at y = 17.28, 51.84 and 86.4, with 6.56 um
of cell rows between them, so the field is 97.12 um tall with 15.12 um of rows
below it and 15.47 um above. The macros fill the rows in name order from west
to east, starting with the south row. Each row therefore holds two slots, and
a slot's two macros (bits 63:0 and 127:64) stand side by side. Every macro
corner lies on a multiple of 2.16 um in y and of 0.432 um in x, so the macro
pins sit on M4 and M5 tracks. The field was tried as two rows of six along the
south edge, with all cell rows above it. Global routing overflowed more than
with three rows, by 3,369 against 2,393 tracks without the table's region (p07
and p06) and by 3,554 against 1,200 with it (p08 and p09), because the array
data then ran east over 99 um of macros.

Predictors. The four columns have a pitch of 14.256 um, an 8.36 um macro and
a 5.896 um channel to its east, and start at the core's west edge
(x = 2.16). The two rows stand at y = 43.2 and 86.4, which puts the top at
128.4. The LEF has every pin on the macro's left edge, so the macros are
mirrored (MY) to turn the pins east into the channel.

Ready-time table. Each of the table's twelve read ports selects from all
1,152 stamp bits, so its wiring is dense and local, while few wires leave it.
Its cells (a gate counts with the unit of the nearest register or macro it
feeds) are held in an inclusive region between the predictors and the field,
under the north pins of the register fields, and the placer keeps all other
cells out of it. The region is 70.6 x 99.63 um, and the table's 31,000 cells
(4,150 um2) fill it to 59%. Without the region the placer spread the table
along the whole north of the die, over the field, where its own wires took
most of the M6 tracks that the array data needs. A region of the same kind
for the head and the issue registers in the east band overflowed global
routing by 24,288 tracks (p10), because the head's select wiring is too
dense to be packed.

Pins are placed by script from the port list, on legal tracks. On the north
edge, each lane's ``thread``, load and ``pc`` bits stand at the west end over
the predictors, whose input registers they feed. The register fields
of all six lanes come next, over the table's region, and the other dispatch
bits fill the edge east of it.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layers
   * - North
     - ``disp_valid``, ``disp_uop``, ``disp_ready``
     - 775
     - M5, M7
   * - East
     - ``iss_*``, ``wk_*``, ``lm_*``
     - 851
     - M4, M6
   * - West
     - ``fl_*``, APB, ``pclk``, ``preset_n``
     - 85
     - M4, M6
   * - South
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5, M7
   * - Southwest corner
     - ``clk``
     - 1
     - M7

The east edge is the tightest. Its 851 pins are spread over 128 um, one pin
every 0.15 um or about one on every third M4 track, so they alternate between
M4 and M6. The scan pins of the 15 ``clk`` chains are spread along the south
edge from west to east, because the chains are stitched in strips of equal
flop count in the same order.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Use
   * - M1
     - vertical
     - 36 nm
     - Cell pins, power rails
   * - M2
     - horizontal
     - 36 nm
     - Signals, power rails
   * - M3
     - vertical
     - 36 nm
     - Signals
   * - M4
     - horizontal
     - 48 nm
     - Signals, pins. Macro pins and power pins.
   * - M5
     - vertical
     - 48 nm
     - Signals, pins. Power straps across each macro.
   * - M6
     - horizontal
     - 64 nm
     - Signals, pins
   * - M7
     - vertical
     - 64 nm
     - Signals, pins, clock trunk
   * - M8, M9
     - horizontal, vertical
     - 80 nm
     - Power only. Block power pins on M9.

Signals use M2 to M7. Over the macros M1 to M4 are blocked, and M5 and M7
run north-south, so only M6 crosses the macro field east-west.

Cut budget. At each north-south cut through the field, the east-west signal
wires must fit in 70% of the M6 tracks over the macros, half the M4 and M6
tracks of the cell rows that the cut meets, and a quarter of their M2 tracks.
The rest of the M2 tracks go to the cells' own wiring and the rails. A cut
meets 84 um of macros, with 1,312 M6 tracks, of which 918 count. It also
meets 43.7 um of cell rows (the two channels and the rows below and above the
field), with 910 M4, 682 M6 and 1,214 M2 tracks, of which about 1,100 count.
The budget is about 2,000 wires.

The read data of every column leaves east toward the head, so the wires that
cross a cut grow toward the east end of the field. This is why the write
multiplexers sit west of the field and no M6 power strap runs over it. The
cut report (``make cut-budget``) counts, at each cut, the nets with pins on
both sides and the global routes that cross it. Global routing of s03 still
overflowed by 1,261 tracks, which the detailed router cleared with no
violations left.

Clock tree
----------

``clk`` enters at the southwest corner, where the core's clock spine ends, but
the largest share of its load is in the east band (about 5,200 of the 13,900
flops, in the issue buffer and the issue registers). A trunk on M6 and M7
with a non-default rule (wider wires at a wider spacing) runs along the south
edge to the load centroid, east of the die centre. A balanced tree starts
there. The clock pins of the 20 SRAM macros of this build are on the register tree, so that
the macro read times line up with the flops around them.

The targets are an insertion delay of at most 380 ps and a skew of at most
60 ps, to balance with rename and register read on the same spine. The
clock report of the finished layout gives insertion, skew and the slew at the
clock pins of every register and macro, at each corner and mode. ``pclk``
drives a small tree in the west band and has no balance target against
``clk``.

As built, the trunk and the tree use SLVT buffers, which take about a fifth
off each level at SS, where the insertion delay is closest to its limit. The
trunk is about 240 um long, and the tree builder adds a buffer in its middle.
A macro clock pin loads 25 fF, as much as 40 flops, so each macro gets a leaf
buffer of its own, fed from the net above the leaf buffer nearest to it,
rather than a place on a leaf net of flops (which slowed those flops by up to
170 ps in r05). The placer keeps the tree's buffers out of the ready-time
table's region, so the leaf buffers and gate copies that drive only the
table's flops are moved to the centre of their loads and join the region.
The tree is then evened by skew. Measured figures are in ``runs/``.

Power grid
----------

The grid uses M1 and M2 rails, M5 straps crossing each macro to reach its M4
power pins, and M8 and M9 as the main grid, with the block's power pins on
M9. The M5 straps over the field are reached by via stacks from M8.

As built there are no M6 straps. M6 is the only layer on which signals cross
the field east-west, and a keep-out for M6 straps over the field, tried
first, also kept out the M5 to M8 stacks there. The M5 straps are 0.216 um
wide every 4.32 um, the M8 straps 0.576 um every 10.8 um and the M9 straps
1.6 um every 10.8 um. Each M5 to M8 stack leaves an M6 pad as tall as the M8
strap is wide, which the rules limit to 0.64 um, and which blocks M6 tracks
across the field, so M8 uses more and narrower straps. Sign-off read 4.6% of
drop with 0.12 um M5 and 1.6 um M8 every 21.6 um.

The static IR drop is budgeted at 3% of 0.63 V, 18.9 mV, on each rail. The
macros are counted at 3 mW for each array macro and 1.5 mW for each predictor
macro. With the 12 array macros of this build that is 36 mW in the array
field and 12 mW at the predictor, 48 mW in all, or 76 mA at 0.63 V, of which
57 mA is drawn in the 66 x 97 um field.
The cells' power comes from the activity of the workload run, and sign-off's
IR check gives the drop.

Timing budget
-------------

At SS, 0.63 V, 100 C, a stage has 952 ps less 30 ps of setup uncertainty and
5% OCV (48 ps), which is 875 ps. About 80 ps of flop overhead (clock to
output and setup) leaves about 790 ps of logic and wire.

Port delays count from the mean clock arrival at the block's registers. This
models rename and register read on the same clock spine, so the insertion
delay cancels. After the 30 ps uncertainty, each port has the time below
inside the block. Every port is registered at its pins. The wakeup tags are also registered
predecoded, one gate from the pins, and the dispatch lanes' valid, load,
``thread`` and ``pc`` bits form the predictor's bank grant before its
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Delay outside
     - Left inside
     - Covers
   * - ``disp_valid``, ``disp_uop``
     - 380 ps
     - 542 ps
     - Pin to the input register, and for the predictor's bits through the
       bank grant and word select to its registers
   * - ``disp_ready``
     - 380 ps
     - 542 ps
     - Its flop to the pin
   * - ``wk_*``, ``lm_*``
     - 450 ps
     - 472 ps
     - Pin to the east-edge registers
   * - ``fl_*``
     - 520 ps
     - 402 ps
     - Pin to the west-edge flush register
   * - ``iss_*``
     - 500 ps
     - 422 ps
     - Issue register to the pin
   * - APB
     - 4 ns
     - 6 ns on ``pclk``
     - Pin to register and back
   * - All ports in ``shift``
     - 4 ns
     - 6 ns
     - Scan ports and the rest

All ports have a minimum delay of 0. Counted from the mean arrival, this costs
hold buffers on about 850 input bits (774 of dispatch, 54 of wakeup, 23 of load
outcome and 2 of flush), which the area estimate carries. Against an ideal
edge it would have cost about 13,000 buffers.

The tight paths inside are these.

* ROW. With the predictor inside ROW, the predictor read (240 ps), its route,
  the hit select, a load's stamp and two in-group uses, the cap and the RTT
  write fanout add up to about 1,100 ps against 875 by hand estimate. The
  predictor read and the hit select therefore finish in RT, the read on the
  falling edge. ROW then starts from flops, with the in-group paths chosen in
  RT, and sums the latencies along each path beside the sources' offsets.
* The predictor in RT. From the group's flops to the bank pins (clock to
  output, the bank-conflict select, the wire and 50 ps of setup) and from the
  bank's falling edge to the miss register (240 ps of read, the entry
  select, the tag compare and the lane select) each have half the cycle.
* The allocator loop: occupancy read, find-first and update in one cycle.
* The head advance: the enable fans out to all issue-buffer flops and to the
  read-address select of the array macros, and is budgeted as one net with its
  buffer tree.
* The head load. The macro read takes 218 ps in the macro's view, with
  a 10% derate added because the view is typical-only, so 240 ps. The return to the
  east band and the wakeup compare of the loading row use the rest.
* The select-to-wakeup path of a ``lat`` = 1 producer, from one cycle's select
  to the next cycle's readiness.

The macro figures rest on a typical-only model and are estimates. The placed
timing report at SS gives the first measured paths.

Vt mix
~~~~~~

LVT is the base, RVT is used where slack allows, and SLVT only on measured
critical paths. SLVT must stay at or below 32% of the instances. Once the
design is routed, each logic cell on the worst paths to an end with less than
60 ps of setup slack at SS takes its SLVT twin, whose layout is the same,
ahead of the repair on extracted wires (``flow/scripts/vt_margin.tcl``).
Registers, clock cells, clock gates, delay cells and hold buffers keep their
threshold.

RTL freeze
----------

Release 1.1's RTL is frozen from commit 25cc13e. Its change registers the
predictor's bank grant, words and tags at the ports and reads the banks on
the falling edge, sets the scoreboard from predecoded tags, and gives ROW
one-hot producer lanes (design review rows DR-20 to DR-27). The base meets
setup at SS with it in the release runs s07 and s08 (releases 1.1 and
1.2). Release 1.0's RTL was frozen
from commit 8294eda. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, named in its commit. The outline stays
frozen: a die of 260.172 x 132.03 um with the core 2.16 um inside it, 12
array macros in three rows from x = 140.4 um and the 8 predictor macros
against the west edge (``flow/config.mk``).

ECO plan
--------

The kit update comes after sign-off, so the base design uses the kit as
installed. The update is a script that makes a modified copy of the installed
platform at build time. It makes these changes.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - Bans ``BUFx2``, ``HB1xp67`` and ``INVxp33`` in R, L and SL
     - Cell lists of the copy
   * - Bans the SLVT scan flops (``SDFH*`` and ``SDFL*`` with ``_SL``)
     - Cell lists of the copy
   * - Wire capacitance x 1.12 on M2 to M5 and x 1.08 on M6 and M7
     - The layer RC (``set_layer_rc`` and ``set_wire_rc`` in a copy of the
       platform's RC script) and the extraction rules

The technology LEF holds no capacitance, so it is left alone. Scaling only the
extraction rules would have let the ECO's repair time wires 12% light.

The ECO works on the frozen routed database. The frozen RTL and scripts stay as
they are, so that make rebuilds that database. The ECO script swaps the banned
cells, gives the logic cells on paths under its setup margin of 20 ps their
SLVT twins (a change of size with the same layout, as in the base), repairs
timing at the new capacitance, reroutes incrementally and reports each
instance it changed. It keeps the outline, the pins and the
macro placement, and it must leave no banned instance. This ECO needs no RTL
change. A change of RTL or tests would be a patch in ``eco/`` that make applies
to a copy. The ECO release (``cuatrix_iq_eco``) has a sign-off configuration
of its own, with the same limits and a table that names the frozen design, and
it is run on the scaled extraction rules.

The base design keeps about 5% setup margin at SS (about 48 ps) and room in
placement for this work. As an estimate, on a path where half the delay comes
from wire load, 12% more wire capacitance adds about 6% to that half, or about
3% of the path, which the margin covers along with the slower non-SLVT scan
flops.

Verification
------------

The testbench is self-checking and written from Cuatrix-IQ interface by
someone other than the RTL's author. A reference model of the specification's
rules decides what is allowed. It checks that each accepted op issues once,
with its 128 bits unchanged, on its bound port, never before its sources are
ready and not after the flush shadow of its thread. It also checks the
latencies that the interface states, ``disp_ready`` against the credit rule in
each cycle, and the counters through APB at the end of each run.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - What it exercises
   * - workload
     - Independent ops, one per port per group, at full rate for a few thousand
       cycles. Prints ``FIGURE dispatch_per_cycle`` and ``FIGURE
       issue_per_cycle`` over a steady-state window, both to be 6. Its
       activity is used for power.
   * - latency
     - Light load. Independent ops at d + 8, consumers L cycles after their
       producer for L = 1 to 15 in the same and the next group, a consumer one
       row behind a ``lat`` = 1 producer, and a consumer dispatched when its
       producer's stamp equals H.
   * - chains
     - Dependent chains at full rate, deeper than two within a group.
   * - loads
     - Loads with hits and misses, training, a 200-cycle miss with its
       dependents waiting (``REINSERTED`` bounded), and consumers dispatched
       after an early tag.
   * - flush
     - Flushes in every stage, the shadow on ``iss_*``, mixed-thread groups in
       the flush cycle, a group waiting at a low ``disp_ready``, long-latency
       ops whose destinations are reused at once for missing loads, and a
       surviving older producer whose consumer must still issue.
   * - full
     - A full array, ``disp_ready`` falling and rising, reinsertions under
       full-rate dispatch.
   * - holds
     - Head holds, with two ready ops bound to one port in a row, for many rows.
   * - wrap
     - Many wraps of the 64-row array and of the 6-bit stamps.
   * - apb
     - Register reset values, fields, counters against the model, unmapped
       addresses, back-to-back accesses, drifting phase between the clocks.
   * - resets
     - Each reset alone in mid-traffic and both together, at their minimum
       lengths, from a random state, starting in each cycle of an APB
       transfer, with an access in the first cycle after each reset.
   * - random
     - Mixed random traffic with all of the above, with two seeds.

The testbench runs at the default ``SLOTS``. A separate simulation repeats
its runs at ``SLOTS`` = 6 and 16.

The project's scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
   * - Scan shift simulation
     - A pattern through each of the 16 chains of the netlist in ``shift``,
       with the expected inversion and length of each chain
   * - Four-state check after reset
     - No control output (``disp_ready``, ``iss_valid``, ``apb_pready``,
       ``apb_pslverr``, ``scan_out``) is unknown after reset
   * - Clock report
     - Insertion delay and skew of ``clk`` against 380 ps and 60 ps, and the
       slew at the clock pins of registers and macros (60 ps at TT), at each
       corner and mode
   * - Vt mix
     - The SLVT share of instances against 32%
   * - Floorplan check
     - Utilization, keep-outs, pin sides, macro orientation, scan chains and
       routing layers of the placed design, in CI
   * - Cut report
     - East-west wires against tracks at each cut through the macro field,
       from global routing
   * - ECO banned-cell count
     - Banned instances left in the ECO database (must be 0), and the list of
       changed instances

Flat timing across a hierarchy does not apply, because the block is built
flat in one level. The sign-off command covers the rest: the testbench on RTL
and netlists, coverage and mutants, equivalence, clock-domain crossings,
timing in each mode and corner, port budgets, electrical rules, the layout,
the power grid and IR drop, DRC and LVS.

Figures in this document are estimates unless a run is named for them. The
run table in ``runs/`` gives the measured values.
