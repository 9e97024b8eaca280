Cuatrix-IQ interface
====================

Cuatrix-IQ is the issue queue of one core. Rename hands it up to six 128-bit
micro-ops a cycle, and it hands each op to register read on the issue port that
rename bound it to, once the op's sources are ready. This page gives what is
seen at the ports and in the registers, with the exact cycles that a testbench
needs. Cycle numbers count rising edges of ``clk``: a signal "in cycle t" is the
value sampled at edge t.

Ports
-----

All ports except the APB and scan groups belong to ``clk``. Every output
comes straight from a flop. Every ``clk`` input is registered before any
logic, with two exceptions: the ``wk_preg`` tags are also registered
predecoded, one gate from the pins, and the predictor's bank grant, with each
bank's word and tag, is formed from the dispatch lanes' ``disp_valid`` and
``load``, ``thread`` and ``pc`` fields before its registers. The APB
inputs reach the ``pclk`` flops through one level of access decoding.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Main clock, 952 ps
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, asynchronous to ``clk``
   * - ``disp_valid``
     - in
     - 6
     - Lane i holds an op
   * - ``disp_uop``
     - in
     - 768
     - Lane i's op in bits ``128*i+127 : 128*i``
   * - ``disp_ready``
     - out
     - 1
     - The queue takes a group in this cycle
   * - ``iss_valid``
     - out
     - 6
     - Issue port p carries an op
   * - ``iss_uop``
     - out
     - 768
     - Port p's op in bits ``128*p+127 : 128*p``, all 128 bits as dispatched
   * - ``wk_valid``
     - in
     - 6
     - Wakeup tag j is valid
   * - ``wk_preg``
     - in
     - 48
     - Tag j's physical register in bits ``8*j+7 : 8*j``
   * - ``lm_valid``
     - in
     - 1
     - A load outcome message
   * - ``lm_miss``
     - in
     - 1
     - 1 for a miss, 0 for a hit
   * - ``lm_thread``
     - in
     - 1
     - Thread of the load
   * - ``lm_preg``
     - in
     - 8
     - Destination register of the load
   * - ``lm_pc``
     - in
     - 12
     - PC index of the load, as in its op
   * - ``fl_valid``
     - in
     - 1
     - Flush of one thread
   * - ``fl_thread``
     - in
     - 1
     - Thread to flush
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``; it may stop between
       accesses, and runs during either reset
   * - ``preset_n``
     - in
     - 1
     - Reset of the ``pclk`` domain, active low, asynchronous to ``pclk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address of a word; bits 1:0 must be 0
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready`` on a read
   * - ``apb_pready``
     - out
     - 1
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - The access had no effect, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs; chain 15 is the ``pclk`` chain
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs; 0 before scan insertion

Micro-op fields
---------------

The queue reads these fields and carries all 128 bits unchanged to the issue
port.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - ``thread``
     - 0
     - Flush, predictor half
   * - ``src0_v``, ``src0``
     - 1, 9:2
     - First source register
   * - ``src1_v``, ``src1``
     - 10, 18:11
     - Second source register
   * - ``dst_v``, ``dst``
     - 19, 27:20
     - Destination register
   * - ``port``
     - 30:28
     - Issue port 0 to 5; 6 and 7 are taken as ports 0 and 1
   * - ``lat``
     - 34:31
     - Execution latency 1 to 15; 0 is taken as 1
   * - ``ext``
     - 35
     - The result is woken only by a wakeup tag (loads, long ops)
   * - ``load``
     - 36
     - The destination's expected latency comes from the load-latency predictor
   * - ``pc``
     - 48:37
     - Predictor index
   * - payload
     - 127:49
     - Not read

Physical registers are 0 to 191. A source above 191 always counts as ready,
and a destination above 191 is not tracked.

Dispatch
--------

A transfer happens in every cycle in which ``disp_ready`` is 1 and any
``disp_valid`` bit is 1. The group is taken whole, holes included, and the
lanes need not be packed. ``disp_ready`` comes from a flop and does not
depend on ``disp_valid``. Rename may change or withdraw an offered group in
any cycle in which it was not transferred.

``disp_ready`` is 1 in every cycle except those below. A flush, a wakeup or a
load outcome does not lower it by itself.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cause
     - Cycles with ``disp_ready`` = 0
   * - ``clk`` reset
     - From the fourth or fifth edge after ``rst_n`` falls until at most 6
       cycles after it rises (see `Resets`_)
   * - A short column
     - Every cycle after one in which a slot column has fewer free slots than
       the reserve (see `Capacity`_). This takes at least 47 ops in one
       column, so the queue holds at least 47 ops
   * - A waiting reinsertion, ``SLOTS`` = 6 only
     - One cycle at a time, after at least three cycles with ``disp_ready``
       = 1. It comes at most four cycles after a cycle in which the queue
       held an op, accepted six or more cycles before, that could not have
       appeared on ``iss_*`` in the next cycle

Older means dispatched earlier. Within a group, lower lanes are older.

Readiness and issue
-------------------

Each physical register has a ready state. After a ``clk`` reset every register
is ready. An accepted op with ``dst_v`` = 1 makes its destination not ready,
and it becomes ready again as follows.

* An op with ``ext`` = 0 that appears on ``iss_*`` in cycle i makes its
  destination ready for consumers that appear on ``iss_*`` in cycle
  i + ``lat`` or later.
* A tag on ``wk_*`` in cycle t makes its register ready for consumers that
  appear on ``iss_*`` in cycle t + 3 or later.
* An op with ``ext`` = 1 never makes its destination ready by itself.

An op may appear on ``iss_*`` only when each valid source is ready by these
rules. It appears exactly once (flushes aside), on the port its ``port``
field gives, with its 128 bits unchanged. At most one op leaves on each port
in a cycle.

For a register that is the destination of an op accepted in cycle d and also
the register of a wakeup tag in cycle t, the tag counts for the new op when
t > d and is lost when t <= d. A dispatch also cancels any pending readiness
from an earlier ``ext`` = 0 producer of the same register that has not yet
taken effect. Rename never reuses a register while an op that reads or writes
it is still in the queue, so these cases arise only after a flush.

Latency. An op accepted in cycle d whose sources are all ready for an op
appearing in cycle d appears on its port in cycle d + 8 when the queue is
otherwise idle. Under load it can be later, for these reasons only: an older
ready op of the same port, a head row that still holds ops, or a row that was
full.

Dependent ops are placed by expected ready time. In a light-load run, a
consumer of an ``ext`` = 0 producer with latency L, dispatched in the same
group as the producer or in the next, appears on its port exactly L cycles
after the producer, as long as no op competes for either port and its
expected ready row lies at most 62 rows ahead of the head row (row H + 62 is
the last that an op can be written to).

Selection order. In each cycle each port takes the oldest ready op among the
two head rows: row H first, then row H + 1, and within a row the lowest slot.
A testbench can rely on at most one op a port a cycle and on no op being
held while its port is idle and its row is a head row; the slot order is
given for debugging.

Queue structure seen from outside
---------------------------------

The array has 64 rows of ``SLOTS`` slots (6 in this build). An op is written
to a row at least five rows ahead of the head row H. The head advances by one
row in every cycle in which row H holds no op after that cycle's selection and
reinsertion. An op that is still not ready after ``HEAD_WAIT`` cycles in row
H leaves through the reinsertion lane, one op a cycle, to a row five rows
ahead. This is invisible at the ports except as latency, and counted in
``REINSERTED``.

Load outcome
------------

A message on ``lm_*`` in cycle t reports whether the load with destination
``lm_preg`` hit or missed. Execution sends it before the load's wakeup tag,
and sends at most one a cycle. ``lm_miss`` = 1 is sent only for a load with
``ext`` = 1. A miss marks the register as missed until the load's tag
arrives. Ops that read it and are dispatched in that time are placed
``MISS_DIST`` rows ahead of the head of the cycle after acceptance, so that
in an otherwise idle queue such an op accepted in cycle d, once its source is
ready, appears in cycle d + 1 + ``MISS_DIST``, and not before d + 8. A message
in cycle t takes effect in cycle t + 2: an op selected then issues normally,
and ops that still wait on the register in the head rows are sent back
through the reinsertion lane to row H + ``MISS_DIST``. Every message, hit or
miss, trains the predictor entry of ``lm_thread`` and ``lm_pc``. None of this
changes the readiness rules above.

Flush
-----

``fl_valid`` in cycle f flushes thread ``fl_thread``.

* An op of that thread accepted in cycle f or earlier that has not appeared
  on ``iss_*`` by cycle f + 1 never appears. Ops selected in cycle f still
  appear in cycle f + 1: execution must drop them.
* A group transferred in cycle f loses its ops of the flushed thread and keeps
  those of the other thread.
* From cycle f + 1, rename withdraws the flushed thread's ops that it was
  offering and had not transferred. The queue takes every op offered from
  cycle f + 1 as a new op.
* Readiness that issued ops of the flushed thread have already started still
  takes effect. Execution sends no wakeup tag or load message for a flushed op
  after cycle f. Whether an op that appeared by cycle f counts as flushed is
  execution's choice; the queue works with either.

A flush can come in every cycle, for either thread.

Capacity
--------

Each slot column takes at most one op a cycle, so the queue keeps, in every
column, a reserve of free slots in rows H + 5 to H + 62. ``disp_ready`` falls
when any column has fewer free slots than the reserve R = 12, which covers the
groups between the decision and the slot search (one op each per column), the
ops of that column in rows H to H + 4 that may be reinserted, and the
reinsertion register. An accepted op therefore always finds a slot and the
queue never stalls after acceptance.

The reserve is kept for each column, and the columns do not fill evenly.
With 12 slots a row each lane is dealt a pair of columns and takes the lower
one of the pair whenever both are free in its row, so the lower six columns
reach the reserve first. An op bumped from its row goes to the column of its
pair that held fewer ops. ``disp_ready`` can therefore fall while the array
as a whole still has room, and it is often low for single cycles, because one
op leaving the short column lets it rise and the next op into that column
lowers it again. These dips follow the capacity rule and lose no op.

With six slots a row (``SLOTS`` = 6, this build) each dispatch lane owns one
column in a cycle, so a reinsertion waits for a cycle in which its column's
lane brings no op. A reinsertion that has waited makes ``disp_ready`` fall for
one cycle, unless a cycle with ``disp_ready`` low is already on its way. The
low cycle reaches the slot search three cycles later as an empty group, which
takes the reinsertion. ``disp_ready`` can therefore also be low for single
cycles while every column has room, but never twice within four cycles for
this reason, and only shortly after an op that was not ready sat in a head
row.

APB registers
-------------

APB is a 32-bit APB3 slave on ``pclk``. The registers live in the ``clk``
domain and are reached through a four-phase handshake, so every access has
wait states, and its access phase lasts at most 10 ``pclk`` cycles. Unmapped
addresses read 0, ignore writes and answer with ``apb_pslverr`` = 0. An access
whose ``apb_paddr`` bits 1:0 are not 0 has no effect and answers with
``apb_pslverr`` = 1 after one wait state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CONFIG``
     - RW
     - 0x0001_4218
     - Fields below; other bits read 0
   * - 0x040
     - ``DISPATCHED``
     - RW
     - 0
     - Ops accepted (every valid lane of every transfer)
   * - 0x044
     - ``ISSUED``
     - RW
     - 0
     - Ops that appeared on ``iss_*``
   * - 0x048
     - ``REINSERTED``
     - RW
     - 0
     - Ops that left through the reinsertion lane
   * - 0x04C
     - ``LOAD_MISSES``
     - RW
     - 0
     - Load outcome messages with ``lm_miss`` = 1
   * - 0x050
     - ``HEAD_STALLS``
     - RW
     - 0
     - Cycles in which the head row did not advance
   * - 0x054
     - ``BUMPS``
     - RW
     - 0
     - Dispatched ops placed in a later row than their target
   * - 0x058
     - ``PRED_CONFLICTS``
     - RW
     - 0
     - Loads that lost their bank to a lower lane of their group (whatever
       ``PRED_EN``, the clearing or ``dst_v``), and training writes lost
   * - 0x05C
     - ``FLUSHES``
     - RW
     - 0
     - Cycles with ``fl_valid`` = 1

.. list-table:: ``CONFIG`` fields
   :header-rows: 1

   * - Bits
     - Name
     - Reset
     - Meaning
   * - 5:0
     - ``MISS_DIST``
     - 24
     - Rows ahead of the head for dependents of a missed load; values below 5
       act as 5 and above 62 as 62
   * - 11:8
     - ``HEAD_WAIT``
     - 2
     - Cycles an op waits in row H before reinsertion
   * - 15:12
     - ``HIT_LAT``
     - 4
     - Expected latency of a load that the predictor does not call a miss; 0
       acts as 1
   * - 16
     - ``PRED_EN``
     - 1
     - Use the predictor; when 0 every load gets ``HIT_LAT``

Counters are 32 bits and wrap. A write sets a counter to the written value;
an event in the same cycle as the write is lost. Events reach a counter up to
six ``clk`` cycles after they are seen at the ports, so read counters once the
traffic has been idle for that long. A ``CONFIG`` write takes effect for ops
accepted after the write has completed on APB.

Load-latency predictor
----------------------

The predictor holds 256 entries for each thread in each of four banks, so
that bank ``pc[1:0]`` and word ``pc[9:2]`` hold one entry with a valid bit, the
tag ``pc[11:10]`` and a miss bit. A load is predicted to miss when its entry
is valid, the tag matches and the miss bit is set; its destination is then
expected ``MISS_DIST`` cycles after its row, and otherwise ``HIT_LAT``. Each
bank does one read or one write a cycle. Of the loads in one group that share
a bank, the lowest lane reads and the others get ``HIT_LAT`` and count in
``PRED_CONFLICTS``. After a ``clk`` reset the predictor clears its entries in
256 cycles, during which every load gets ``HIT_LAT``. A load outcome message
writes its entry in the first cycle after the clearing in which the bank is
not read; each thread holds one waiting write, and a message that finds it
full is lost and counted. The predictor only moves ops between rows: it never
changes what issues.

Resets
------

Each reset is synchronized in its own domain, and every flop that has a reset
uses it synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 64 ``clk`` cycles
     - The whole queue, ``CONFIG`` and the counters
   * - ``preset_n``
     - 4 ``pclk`` cycles
     - The APB side of the handshake

``rst_n`` alone. From the fourth ``clk`` edge after ``rst_n`` falls (the
fifth if it falls within a setup time of an edge), ``disp_ready`` and every
``iss_valid`` bit are 0; a group transferred at an earlier edge is dropped
with the queue. Both stay 0 until the reset has ended. Every op in the queue
is dropped and every register becomes ready. Inputs on ``wk_*``, ``lm_*`` and
``fl_*`` are ignored. ``disp_ready`` rises within 6 cycles after ``rst_n``
rises. The APB side keeps running. An access that overlaps the reset
completes normally, when the ``clk`` side performs it before the reset takes
effect or after it has ended, or completes with ``apb_pslverr`` = 1 and no
effect. An access whose setup phase begins within 4 ``pclk`` cycles after
``rst_n`` rises may still complete with ``apb_pslverr`` = 1 and no effect.
Later accesses complete normally and see reset values. The minimum length
lets the APB side see the reset and withdraw any request before the ``clk``
side leaves it.

``preset_n`` alone. From the fourth ``pclk`` edge after ``preset_n`` falls
(the fifth if it falls within a setup time of an edge), ``apb_pready`` is 0;
an access that ends at an earlier edge has completed normally.
``apb_pready`` stays 0 while ``preset_n`` is low and for up to 3 ``pclk``
cycles after it rises, and an access whose access phase is still held then is
served normally. A write
in flight when ``preset_n`` falls may or may not take effect, and a read in
flight is dropped. The queue, ``CONFIG`` and the counters are not touched.

Both together. The queue and the registers start from their reset values, and
the first access after both have ended completes normally or, within the window
above, with ``apb_pslverr`` = 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Dispatch and flush of one thread in one cycle
     - The group's ops of the flushed thread are dropped, the others are kept
   * - Flush while a group of the flushed thread waits at a low
       ``disp_ready``
     - Rename withdraws it from the next cycle; anything offered from then is
       taken as new
   * - Wakeup tag and dispatch clear of one register
     - See `Readiness and issue`_: the tag counts only when it comes after the
       dispatch cycle
   * - Load miss taking effect in the cycle a dependent is selected
     - The selected op issues; only ops left waiting are sent back (see
       `Load outcome`_)
   * - Reinsertion and dispatch on one column
     - Both are placed. At ``SLOTS`` = 6 the reinsertion waits for a cycle in
       which its column's lane brings no op (see `Capacity`_); otherwise it
       takes the column and the lane that owned it uses another. Order in the
       column is free.
   * - APB access during a ``clk`` reset
     - Completes with ``apb_pslverr`` = 1 and no effect, or normally if it was
       performed before the reset took effect or after it ended
   * - APB access during a ``pclk`` reset
     - Held by ``apb_pready`` = 0
   * - Flush shadow on ``iss_*``
     - Ops of the flushed thread selected in the flush cycle appear in the next
       cycle, none later
   * - APB write and counter event in one cycle
     - The written value is kept
