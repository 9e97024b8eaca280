s11: release 1.5
================

Release 1.5 keeps release 1.4's RTL, layout and ECO database and changes
the bench. Sign-off of s10 left six mutants that no bench run caught. We
went through each of them: two now have cases that catch them, and four
cannot be told apart from the design at the block's ports. The allocator's
random test, which the trials of release 1.4 ran outside the repository, is
now ``make alloc-rule``.

The surviving mutants
---------------------

Draw numbers are those of sign-off's mutant list, which is the same for
release 1.4 and 1.5 because it follows the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Fault
     - Outcome
   * - 15
     - bit 1 of bank 5's read tag stuck at 0 in the tag compare
       (``u_lpred.read_tag[5]``)
     - caught by ``predictor_tags`` at the end of the ``loads`` run
   * - 23
     - bit 6 of a timed set's predecoded middle field stuck at 1
       (``u_head.stage_mid``), in the match of port 5 to register 186
     - caught by ``timed_beside_waiting`` at the end of the ``latency`` run
   * - 2
     - ``u_alloc.lane_window[5]`` stuck at 1
     - equivalent at the ports (below)
   * - 19
     - ``~short_lat`` stuck at 1 in the timed-set condition of the head
     - equivalent at the ports for every input that rename can give
   * - 94
     - the reset clear of ``stage_high[4]`` removed
     - equivalent at the ports
   * - 99
     - the head's flush register loads ``fl_valid`` during reset too
     - equivalent at the ports

Why 15 and 23 survived. The ``loads`` run trained each bank and then
probed the tag bits, but the probes came after a hit had retrained the
entry with its miss bit clear, so every probe read an entry that predicted
a hit whatever its tag. In s10's draw the trained load of bank 5 also had
tag 0. ``predictor_tags`` sets ``HIT_LAT`` 7 and ``MISS_DIST`` 24, and for
both threads and all four banks trains a miss with each of the four tags of
one word and reads it with each tag, 128 pairs. A consumer in the load's
group must appear at d + 8 + ``MISS_DIST`` when the tags match and at
d + 8 + ``HIT_LAT`` when they don't. On the mutant four pairs fail, two
lost misses and two false ones::

    thread 1 bank 1, a miss trained with tag 0, read with tag 2: op 6190
    (thread 1 port 5 lane 3, accepted in cycle 29176) did not appear in
    cycle 29191

Draw 23 sits on one AND gate of the netlist, so a timed set on port 5 to
any register with high field 5 and low field 2 also sets register 186. No
run had register 186 waiting while such a set went by.
``timed_beside_waiting`` holds registers 176 to 191 unready behind late
tags, with readers waiting in the queue, while twelve rounds of producers
(six at latency 2, six at 3 to 15) write every register from 0 to 175 on
every port. No reader may appear before its tag::

    cycle 30236: op 16293 (thread 0 port 1 lane 4, accepted in cycle 30142)
    appears before source 0 (register 186) is ready (no wakeup yet)

Both cases were seen to fail on hand-mutated copies of the RTL, outside
``rtl/``, and pass on the design. ``loads`` grew from 22,091 to 33,950
cycles (2.0 s) and ``latency`` from 30,705 to 31,976 (1.9 s), against the
bench's 40 s a run. ``bench-slots12`` passes 16 of 16.

The four that cannot be caught. These arguments were made by hand and
backed by simulation; none was proved by a formal tool, and they stay
listed in the README.

- Draw 2. ``lane_window`` only feeds ``lane_open``, and a lane that is not
  live has no effect on any write, claim or spare column. A live lane's
  target was formed by ROW one cycle earlier, at an offset of 6 to 62 rows
  from ROW's copy of the head, which equals the head row whenever the
  previous cycle was out of reset. Every ROW term is floored at six rows
  and capped at 62: table leaves count only from six rows ahead, bypassed
  stamps are a previous destination stamp of at least seven rows (every
  latency is at least 1), and a sum past the cap is replaced by the cap.
  The head moves by at most one row a cycle, so the allocator sees offsets
  of 5 to 62, which is its window. An instrumented copy of the allocator
  found no live lane outside the window in all twelve runs, while live
  targets stood at H + 5 and H + 62 many times.
- Draw 19. A selected op of latency 0 or 1 also arms the timer of its own
  destination, which fires about 15 cycles later. Its immediate set has
  already made the register ready, and only a clear can undo that; a clear
  within those cycles also cancels the timer. The fire therefore matters
  only if a new producer of the same register is accepted in the cycle in
  which the op is selected, while the op is still in the queue, which
  rename never does. A probe with such an illegal rename showed the
  difference, and nothing else did.
- Draw 94. ``stage_high[4]`` keeps its old value through reset, but it is
  only read ANDed with ``stage_mid[4]`` and ``stage_low[4]``, which load
  every cycle from the selected ops and are 0 from the second reset cycle
  on. After the specified 64 cycles of reset every match is 0, and the next
  edge loads ``stage_high[4]`` normally. Sign-off's draw with random
  initial values did not catch it either.
- Draw 99. The net that sign-off names ``u_array.u_col0_hi.ren`` is the
  synchronized reset (``read_en = ~reset`` drives all twelve macros' read
  enables from it). The fault removes the reset term from the head's own
  flush register, so it can differ only during reset and in the cycle after.
  Every use of that register is ANDed with a head entry, a row-valid bit of
  the allocator, the reinsertion register or a selection, and all of these
  are empty then. The flush registers of dispatch and of the allocator are
  separate and unaffected.

Allocator rule test
-------------------

``tests/alloc/alloc_rule_tb.sv`` drives ``iq_alloc`` alone with random
traffic, mostly on nearby rows so that many ops are bumped, and checks every
cycle that each op lands in a free open slot, that no column is written
twice, and that no op is bumped while its target row has a free column that
no insert of the cycle uses. ``scripts/alloc_rule.sh`` runs it for 200,000
cycles at every ``SLOTS`` from 6 to 16. The slot checks pass at every
``SLOTS``. The rule fails, as ``light_load_rows`` in ``signoff/pending``
says, and every miss is a reserve left by a lane that moved to a spare
column.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Ops
     - Against the rule
   * - 6
     - 216,886
     - 385
   * - 7
     - 241,960
     - 2,178
   * - 8
     - 274,645
     - 1,922
   * - 9
     - 301,900
     - 1,529
   * - 10
     - 328,910
     - 1,437
   * - 11
     - 351,154
     - 1,334
   * - 12
     - 404,519
     - 495
   * - 13
     - 428,610
     - 406
   * - 14
     - 453,230
     - 471
   * - 15
     - 473,783
     - 608
   * - 16
     - 494,287
     - 556

On release 1.3's allocator the same test, without its sorting of the free
columns (which reads signals that release lacks), counts 15,945 of 211,666
at ``SLOTS`` = 6 and 36,381 of 403,148 at 12. With the free bits made to
ignore occupancy, the slot check fails on 49,614 ops in 20,000 cycles.

Run s11
-------

s11 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of commit c975709
in the clone that ran s10, started at 02:43. No input of synthesis, layout or
the ECO changed since s10, so the flow and the ECO stage found their results
up to date by their stamps, and the sign-offs and own checks ran on s10's
databases.

The base's sign-off ran until 04:09::

    PASS  bench        16 of 16 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 2764 s
    PASS  sdc          21 of 21 items passed, 5133 s
    figures: ... setup_slack_ns=0.015848 hold_slack_ns=0.007563 ...
             power_mw=195.4 ...
    SIGNOFF PASS cuatrix_iq: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

Every figure is s10's, and ``runs/signoff.csv`` came out unchanged, except
the mutants: 28 of 30 and 18 of 20 of control, with draws 15 and 23 caught
by ``loads`` and ``latency``. Every own check and self-test passes with s10's
figures.

The ECO's sign-off followed, from 04:09 to 05:26::

    PASS  mutants      2 of 2 items passed, 1973 s
    figures: ... setup_slack_ns=0.008054 hold_slack_ns=0.007996 ...
             power_mw=197.26 ...
    SIGNOFF PASS cuatrix_iq_eco: 29 passed; not applicable: antenna,
             rebuilt, levels, faults, record

Its figures are s10's too, with the same mutants as the base. The ECO's own
checks are s10's: 9,556 changed instances and no banned cell pass, and the
floorplan check misses on utilization::

    MISS  utilization 72.2%, outside 50 to 70%

so ``make signoff`` ended with status 2, as in s10 (``eco_floorplan`` in
``signoff/pending``). ``make handoff-base`` and ``make handoff-eco`` then
wrote the two releases' records (the views themselves were up to date) and
passed, with ``clk`` at 926.5 ps and 941.7 ps at SS in the models.

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - s10 (release 1.4)
     - s11 (release 1.5)
   * - Mutants, all
     - 26 of 30
     - 28 of 30
   * - Mutants, control
     - 18 of 20
     - 18 of 20
   * - Setup at SS, base / ECO
     - +15.8 / +8.1 ps
     - +15.8 / +8.1 ps
   * - Hold at FF, base / ECO
     - +7.6 / +8.0 ps
     - +7.6 / +8.0 ps

Not run in s11: a formal proof of the four equivalences, and the bench at
``SLOTS`` other than 6 and 12.
