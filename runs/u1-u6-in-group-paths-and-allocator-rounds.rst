u1 to u6: in-group paths through mixed loads, and allocator rounds
==================================================================

Release 1.5 still misses the light-load rule of Cuatrix-IQ interface,
Readiness and issue, in two ways. Two in-group chains between the same lanes
through loads that the predictor answers differently can place the consumer
early (``mixed_chains``, and a consumer in the next group of such a lane), and
at ``SLOTS`` = 6 a lane that moves to a spare column can leave its reserve
unused while another lane of the cycle is bumped (``two_reader_rows``, and
``make alloc-rule``). These trials tried repairs of both that keep release
1.5's timing and area.

How the trials were judged
--------------------------

Each ROW trial went through synthesis, floorplan, placement and the tree
with the flow of release 1.5, unchanged, in a build folder of its own at 5
to 8 threads. The repaired database after the tree was written as DEF and
timed at SS in the functional mode with placement parasitics and an ideal
clock, as the worst setup slack of each class of end registers. Release
1.5's RTL gave these figures on the same flow (its routed sign-off read
+38.2 ps on ROW and +15.8 ps on the bank reads). The allocator trials were
judged at synthesis alone, with ideal clocks and unbuffered fanout, and with
``make alloc-rule`` at every ``SLOTS`` from 6 to 16.

In-group paths
--------------

RT kept, for each pair of lanes, the longest valid chain with every load at
``HIT_LAT`` and the longest at ``MISS_DIST``. A chain that is longest only
with the answers mixed was lost.

- u1 to u4 kept, for each pair, every chain that no other valid chain
  contains (four for lanes 0 and 5), with RT's latency sum at ``HIT_LAT`` and
  the set of its loads, and ROW added the miss distance less the hit latency
  for each predicted miss. ROW then compared each term's larger leaf (its
  base) plus its chain, one compare a pair of choices. u2 moved the sources'
  offsets from the head into RT, u3 took the previous group's offsets from
  ROW's own sums, and u4 summed the early operands first. The base
  (a compare and a select after the leaves) and the adders in series with it
  put ROW far behind.
- u5 kept ROW's compares of both leaves of each term, with the four chains
  of lanes 0 and 5 and the sums from RT. It places every op exactly, but ROW
  was 25 ps behind release 1.5 and the design 3,200 cells larger, most of it
  ROW's compares for the two added chains and the count of misses a chain.
- u6 keeps ROW as it is and changes only RT's choice: each lane has at
  most two in-group producers, so lanes up to four apart have at most two
  chains that no other contains, and RT keeps those two. Where lanes 0 and 5
  have more than two, RT keeps the hit and miss choices as before. This is
  exact for every pair but lanes 0 and 5 with three or more such chains.

.. list-table:: After the tree, ideal clock, SS (ps)
   :header-rows: 1

   * - Figure
     - release 1.5
     - u4
     - u5
     - u6
   * - Synthesized cells
     - 104,770
     - 104,562
     - 107,984
     - 105,385
   * - ROW's worst class
     - -26.4
     - -179.7
     - -51.2
     - -10.7
   * - Predicted miss to the table's write
     - -19.2
     - -166.4
     - -43.2
     - -10.6
   * - RT's chain registers
     - +50.0
     - -15.8
     - +51.1
     - +42.6
   * - Allocator
     - -11.6
     - -110.0
     - -5.0
     - +10.4
   * - Predictor
     - -0.5
     - -120.2
     - +18.9
     - -8.3
   * - Table reads
     - +51.3
     - -100.7
     - +23.5
     - +38.4

u1 to u3 did not go past placement. Before any repair, at placement, ROW's
worst class read -221.7 ps in u2 and -316.6 ps in u3 against -114.9 ps for
release 1.5, and u2's table reads -260.7 against -181.9 ps, since the
offsets came after the read. Synthesis alone gave 102,140 cells for u1.

u6 is the repair of this release (commit 5d9d454, whose message calls it
r6). The bench's ``mixed_chains`` and ``mixed_next_group`` pass with it in the
sign-off run ``chains`` and fail on release 1.5. What it leaves is listed:
lanes 0 and 5 joined by three or more chains with loads on them that the
predictor answers differently (``make bench-misses``, run
``mixed_chains_five``).

Allocator rounds
----------------

All five were written on a copy of the allocator in which each group and
lane has its own copy of the dealing register, which alone read +73.6 ps at
synthesis (-75.5 ps with one register, the same decisions, 385 misses at
``SLOTS`` = 6). None is committed.

.. list-table:: Synthesis, ideal clocks (ps), and alloc-rule misses
   :header-rows: 1

   * - Trial
     - Misses at SLOTS 6, 7, 8 ... 16
     - Allocator
     - Allocator cells
   * - a1, rounds until nothing changes (up to six)
     - 0 at every SLOTS
     - -527.3
     - 14,657
   * - a2, spare grid and one round of reserves, both ways
     - 41 170 106 76 66 46 26 16 18 13 18
     - -149.1
     - 12,612
   * - a3, two rounds of reserves
     - 8 30 19 2 8 4 0 1 1 0 2
     - -193.3
     - 12,980
   * - a4, every needy lane's reserve offered, else a2
     - 0 19 7 5 3 5 2 1 0 0 0
     - -93.7
     - 13,753
   * - a5, every needy lane's reserve offered, else one round
     - 12 105 92 41 58 35 29 22 11 24 16
     - -147.6
     - 13,106

The exact model needs up to four rounds of reserves after the spare grid in
the test's traffic (once at ``SLOTS`` = 6, seven times at 7). Each round costs
70 to 220 ps, because a lane's use of a reserve waits for its owner's move.
Offering every reserve at once is exact only where no lane that finds nothing
has lost its own reserve, which happened in 0.54% of the cycles with a needy
lane at ``SLOTS`` = 6. A bumped op can use only a column whose row search ran
beside the grid, one a lane, so a lane that ends up bumped must be known
early; a search for every lane and column would cost about 250 cells each, 30
more at ``SLOTS`` = 6. The allocator is unchanged in this release.
