Cuatrix-IQ design review
========================

One review round was held before design work. The reviewers had no part in
the plan and were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show, each with its failing case. The plan was
then fixed, and Cuatrix-IQ plan and Cuatrix-IQ interface carry the fixes
below. The last column names the testbench run or the layout report that
covers each case. The runs are described in Cuatrix-IQ plan, Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With the head advancing every cycle, the read address H + 2 latched at
       the start of a cycle is the old H + 2. One row is read twice, later rows
       sit one row late, and after a one-cycle hold a row is never loaded and
       its ops are lost.
     - high
     - H + 2 and H + 3 are both prepared, and the advance chooses between them
       at the read-address pins of the 24 macros. The advance path is budgeted
       with that load.
     - holds run, and the placed timing report, advance path.
   * - DR-2
     - A consumer of a ``lat`` = 1 producer sits in the row that is loading
       while the producer is selected. It reads the scoreboard before the
       producer's set lands, enters the buffer not ready and is reinserted
       about eight cycles late. Wakeup tags had the same gap.
     - high
     - The loading row compares its sources against that cycle's select and
       tag wakeups as well as reading the scoreboard.
     - latency run (a consumer one row behind a ``lat`` = 1 producer issues
       the next cycle).
   * - DR-3
     - A thread 1 op with ``lat`` = 10 issues just before a flush of thread 1.
       Rename gives its destination to a missing load of thread 0, and the old
       timed set marks the register ready, so the load's consumer issues before
       the load's data.
     - high
     - A dispatch clear cancels any pending timed set of its register, and the
       one-cycle flush shadow on ``iss_*`` is stated. Clearing the timed sets
       on a flush was also planned, and was withdrawn for DR-17.
     - flush run (long-latency ops in flight whose destinations are reused at
       once for missing loads).
   * - DR-4
     - At ``SLOTS`` = 12 a reinsertion took one column and the six lanes two
       each, which needs 13 columns. At ``SLOTS`` = 6 an accepted op could find
       no write port.
     - high
     - Columns are dealt as evenly as possible and the dealing rotates. The
       reinsertion's column comes from a lane that owns two. At ``SLOTS`` = 6
       the reinsertion waits for its lane to be empty, and a reinsertion that
       has waited holds ``disp_ready`` low for one cycle.
     - full run (reinsertions under full-rate dispatch), and the same runs at
       ``SLOTS`` = 6 and 16.
   * - DR-5
     - A producer's stamp equals H at the RT read with the pending bit set.
       The head advances, and in ROW the stamp sits at offset 63, so the
       consumer is placed 63 rows ahead and issues about 60 cycles late.
     - high
     - Rows and stamps are capped at H + 62, and an offset of 63 reads as
       ready now.
     - latency run (a consumer dispatched when its producer's stamp equals H,
       with the eight-cycle check).
   * - DR-6
     - A timed-out op needs its late source's stamp to be placed again, but a
       full group uses all 12 RTT read ports in RT.
     - medium
     - Timed-out ops return to H + 5 without a read, and load-miss dependents
       to H + ``MISS_DIST``.
     - RTT port count in the RTL (12 read, 7 write), and the loads run.
   * - DR-7
     - A 105-cycle miss can bump its stamp only 62 rows. Once the head passes
       it, the waiting dependents go back to H + 5 every few rows and hold the
       head for much of the time.
     - medium
     - A missed bit in each RTT entry, set by the miss and cleared by the
       load's tag. While it is set, the entry reads as H + ``MISS_DIST``.
     - loads run (a 200-cycle miss, with ``REINSERTED`` bounded).
   * - DR-8
     - ``rst_n`` is held for 20 cycles during an APB write. The ``clk`` side
       leaves reset while the request is still high and performs a write that
       the ``pclk`` side has already ended with an error. After ``preset_n``,
       a transfer in the first ``pclk`` cycle could complete unseen.
     - medium
     - A return-to-zero handshake in which no request starts before the
       acknowledge is seen low. ``apb_pready`` is low during the ``pclk``
       reset and its synchronizer cycles, an access seen first in its access
       phase is still served, and ``rst_n`` lasts at least 64 ``clk`` cycles.
     - resets run (each reset alone and both, in each cycle of a transfer,
       with an access in the first cycle after each reset), and the apb run.
   * - DR-9
     - With four macro rows (112 um) only M6 crossed the field, with about
       1,500 tracks after straps against 1,664 wires at the east column, and
       2,300 with the insert bus in the field.
     - high
     - Three macro rows (84 um), write multiplexers west of the field, no M6
       straps over it, and a cut budget in the floorplan (about 1,600 wires
       against about 1,900 tracks at the worst cut).
     - Global-route congestion map and cut report.
   * - DR-10
     - With the predictor read inside ROW, the read (240 ps), its route, the
       hit select, a load's stamp, two in-group uses, the cap and the RTT
       write fanout add up to about 1,100 ps against 875.
     - high
     - The predictor address comes straight from the port in cycle 0, and the
       hit select finishes in RT.
     - Placed timing report at SS, worst ROW paths.
   * - DR-11
     - Port budgets were counted from an ideal clock edge. The issue output
       fails once the insertion delay at the east end passes about 330 ps, and
       a minimum input delay of 0 costs about 13,000 hold buffers.
     - medium
     - Port delays count from the mean clock arrival at the registers, so the
       insertion cancels, and the budgets are restated after the 30 ps
       uncertainty. Banning the kit-update cells in the base build was
       considered and not done, because the base is signed off on the kit as
       installed.
     - Sign-off port-budget and hold checks. Hold-buffer count in the run
       table.
   * - DR-12
     - The area budget left out the macro pin channels (about a quarter of the
       core), the payload stages of cycles 1 and 2 (1,536 flops), and the
       density of a 45 um east band (about 4,800 um2 of cells, 78%).
     - medium
     - The east band is at least 60 um wide, the channels are counted in the
       outline, and the payload stages are in the unit table.
     - Trial synthesis cell count by unit. Placed density map.
   * - DR-13
     - The kit update scaled capacitance in the technology LEF, which holds
       none. The layer RC lives in the platform's RC script, so the ECO's
       repair would have timed wires 12% light.
     - high
     - ``set_layer_rc`` and ``set_wire_rc`` are scaled in a copy of the RC
       script, together with the extraction rules.
     - Kit-update script's before-and-after values. ECO sign-off run on the
       scaled rules.
   * - DR-14
     - ROW wrote destination stamps before ALLOC raised the row. A producer
       raised from H + 5 by one advance lands a row after its stamp, and its
       consumer in the next group holds the head for a cycle.
     - low
     - ROW uses a floor of H + 6.
     - chains run and latency run, with the latency checks.
   * - DR-15
     - The specification's cell ceiling of 160,000 is above the about 110,000
       synthesized cells that sign-off fits in one level on ASAP7.
     - low
     - None to the limit, which is a ceiling. The design stays below 110,000
       synthesized cells.
     - Trial synthesis cell count.
   * - DR-16
     - The banned-buffer set was unclear, because ``HB1xp67`` is weaker than
       ``BUFx2`` though its name does not say so.
     - low
     - The ban covers ``BUFx2``, ``HB1xp67`` and ``INVxp33`` in all three Vts.
     - ECO banned-instance count.

Second round
------------

Three more cases were found later by working cases through the plan. Each was
held for the plan and is settled in Cuatrix-IQ plan and Cuatrix-IQ interface.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-17
     - A thread 1 producer with ``ext`` = 0 and ``lat`` = 8 issues before a
       flush of thread 1, and a consumer of its result is dispatched after the
       flush. If the flush cancels the timed wakeups of ops that already issued,
       the producer's destination never becomes ready, and the consumer circles
       through the reinsertion lane for ever.
     - high
     - Fixed in the specification. The flush leaves the timed sets alone, and a
       dispatch clear cancels the pending set of a register that rename gives
       out again.
     - flush run (a surviving older producer whose consumer is dispatched
       after the flush).
   * - DR-18
     - A load's tag arrives before the head reaches the load's stamp. If the
       tag clears only the missed bit, the entry stays pending, and a consumer
       dispatched after the tag is placed at the old stamp and misses the
       eight-cycle target.
     - medium
     - Fixed. A tag clears the pending bit as well as the missed bit.
     - loads run (consumers dispatched after an early tag).
   * - DR-19
     - A group of thread 0 waits at a low ``disp_ready`` when thread 0 is
       flushed. If it were accepted once ``disp_ready`` rose, its wrong-path
       ops would issue.
     - high
     - Settled in the specification. Rename withdraws that thread's
       untransferred ops from the cycle after the flush, and the queue takes
       anything offered later as a new op.
     - flush run (a flush while a group waits at a low ``disp_ready``).

Review of the release 1.1 timing change
---------------------------------------

Release 1.0 missed setup at SS by 17.2 ps in the base and by 79.6 ps after
the kit update (run s06). The change for release 1.1 registers the
predictor's port bits and reads its banks on the falling edge in RT (the
plan, Load-latency predictor), and sets the scoreboard from predecoded tags
and a registered timer fire (the plan, Head, wakeup and issue). Before the
RTL, one reviewer with no part in the change was given the requirements, the
plan and the change, and worked cases through it: a load in every lane and
bank, training writes against reads, a miss and its reinsertion, a flush and
a reset in mid-traffic, and wakeup tags against clears and timed sets. The
function of both parts held in every case. The faults below were found and
handled as shown.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-20
     - From the bank's falling edge to the latency register there is half a
       cycle: 476 - 30 ps, less 252 ps of read with the derate and OCV and
       the setup. Selecting each lane's 4-bit entry and then comparing its
       tag needs about 180 ps more, so the half misses by 50 to 100 ps.
     - high
     - Each bank compares its entry with the tag of the load that it serves,
       registered in the port cycle, so that one bit per bank is left to
       select once the data is out. The banks' clock is tapped from the
       tree so that their edge comes about 30 ps before the predictor's
       flops. Trials t02 to t04 found the edge 64 to 126 ps late when the
       banks were evened with the tree or hung on a leaf net, and trial t06
       taps one buffer for all eight by measured arrival.
     - loads run (every bank of both threads, entries one tag bit away);
       routed timing of trial t06.
   * - DR-21
     - From the group's flops to the bank pins there is the other half
       cycle. With the new flops at the ``disp_valid`` pins, more than 70 um
       east of the banks, and the grant and word select after them (t03:
       345 ps from the flops to an address pin), the path leaves the data's
       half no room.
     - high
     - The bank grant and each bank's word and tag are formed from the ports
       and registered in the port cycle, whose 542 ps end at flops instead of
       the bank pins' 50 ps of setup. From the flops only the choice of
       sweep, read or training address is left.
     - routed timing of trial t06.
   * - DR-22
     - The half-cycle paths assume a 50% duty cycle, which nothing bounds.
       Each 1% of distortion takes 9.5 ps from one half.
     - medium
     - The integration notes ask the parent for equal phases within the
       setup uncertainty.
     - Cuatrix-IQ integration notes, Clocks.
   * - DR-23
     - The clock report reads every macro from the rising edge, so the banks
       would show about 850 ps of insertion delay and fail the 380 ps limit.
     - medium
     - A macro behind an inverting leaf cell is measured from the falling
       edge.
     - own clock report on the layout of trial t06.
   * - DR-24
     - Synthesis merges the eight identical clock inverters into one cell
       driving 200 fF of bank clock pins.
     - medium
     - The clock tree script takes the netlist's inverter out with the macro
       clock pins, and gives each bank an inverting leaf cell of its own
       beside it.
     - clock tree log of trial t06 (8 inverting leaf cells, 1 inverter
       removed).
   * - DR-25
     - A load accepted in the last cycle of the init sweep is arbitrated a
       cycle later, when the sweep has ended, and could read a bank that is
       still being written.
     - medium
     - No fault: one delayed sweep flag gates the bank operation, the drain
       of training writes and the latency select, and the grant does not
       look at the sweep, as before. That load gets ``HIT_LAT``.
     - resets run and loads run; four-state check after reset.
   * - DR-26
     - A training write lost to a full buffer would count a cycle later than
       before.
     - low
     - No fault: the loss is found a cycle later, in the predictor's
       cycle, and counted without the register it had before, so the
       counter sees it in the same cycle.
     - loads run (``PRED_CONFLICTS``).
   * - DR-27
     - The 90 new port flops have a minimum input delay of 0 and need hold
       buffers like the other input bits.
     - low
     - They replace the hold padding of the port to bank paths, whose
       50 ps hold was larger.
     - hold at every corner in the sign-off run.

Release 1.6 changed RT's choice of in-group paths ("Dependences inside a
group and between groups" of Cuatrix-IQ plan), and that section was reviewed
the same way, with every in-group dependence graph of six lanes enumerated
against the exact longest path.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-28
     - Lanes 0 to 4 of an idle queue each feed the next with ``lat`` = 15.
       Lane 4's expected row is H + 66, beyond the last row that an op can be
       written to, so it is placed at H + 62, reaches the head before it is
       ready and is reinserted, and appears after d + 68. The interface's
       light-load rule had no bound for such chains.
     - medium
     - No fault of the design, whose array has 64 rows: the interface states
       that the rule holds for consumers whose expected ready row lies at
       most 62 rows ahead, and the plan states the cap for chains.
     - not covered by a bench case.
   * - DR-29
     - Lanes 0 and 5 joined by three or four sets of lanes that no other
       contains, through loads that the predictor answers differently. Both
       choices of RT can name the same set, and lane 5 is placed early and
       holds the head.
     - medium
     - Not fixed: keeping all four sets puts two more chains on ROW's worst
       class (trial u5). The miss is listed in ``signoff/pending``
       (``light_load_chains``).
     - ``mixed_chains_five`` in ``make bench-misses`` (fails).
   * - DR-30
     - Lanes 2 and 3 read lane 1, lane 4 reads lanes 2 and 3, and lane 5
       reads lanes 1 and 4. Taken as the lowest valid set, RT's second choice
       for lanes 1 and 5 would be lane 1 alone and lose the path through
       lane 2.
     - low
     - The plan names the second choice as the lowest of the sets that no
       other valid set contains, which RT takes.
     - ``chains`` run (``deep_chains``, ``mixed_chains``).
   * - DR-31
     - The bypass of the previous group, and the in-group compares, were not
       stated to skip invalid sources and registers above 191, nor the
       bypass to take only the group in ROW in the same cycle, and the sums
       were not stated to take ``lat`` = 0 as 1 and the effective
       ``CONFIG`` values.
     - low
     - No fault: the plan now states each of these.
     - ``latency`` and ``random`` runs.

Later work that changes the architecture gets the same review.
