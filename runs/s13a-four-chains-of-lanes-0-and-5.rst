s13a and trials A, B, D: four chains for lanes 0 and 5
=====================================================

Release 1.6 misses the light-load rule of Cuatrix-IQ interface, Readiness
and issue, where lanes 0 and 5 of a group are joined by three or four
in-group paths that no other path contains and the predictor answers two
loads on them differently (``mixed_chains_five``, and ``mixed_four_paths``
with a chain in the next group). RT keeps two chains for lanes 0 and 5, the
longest with every load at ``HIT_LAT`` and the longest at ``MISS_DIST``, and
the path through a predicted miss can be neither.

The repair tried here: every path from lane 0 to lane 5 ends in the producer
of one of lane 5's two sources, and lane 0 has at most two chains to that
producer that no other contains, which RT already keeps exactly for that
pair. RT gives lane 5 the two chains of each producer with the producer
added, four in all, in place of its table of subset sums, and ROW compares
lane 0's term of lane 5 with all four.

How the trials were judged
--------------------------

Each trial went through synthesis, floorplan, placement and the tree in a
build folder of its own at 4 to 6 threads. Its database after the tree was
timed at SS in the functional mode with placement parasitics and propagated
clocks, as the worst setup slack of each class of end registers, by the
same script as release 1.6's database at the same stage. Trials A and B ran
the flow of release 1.6; trial D and run s13a ran it with the banks' tap
ranked by measured delays (commit 9af2219).

.. list-table:: After the tree, placement parasitics, SS (ps)
   :header-rows: 1

   * - Figure
     - release 1.6 (s12)
     - A
     - B
     - D
   * - ROW's compare of lane 0's term of lane 5
     - both leaves, two chains
     - larger leaf, four chains
     - larger leaf for every term
     - both leaves, four chains
   * - Synthesized cells
     - 105,385
     - 103,265
     - 99,216
     - 106,118
   * - Bank reads
     - -28.8
     - -71.4
     - -34.6
     - -37.0
   * - ROW to ``u_rtt.write_stamp``
     - -42.2
     - -92.8
     - -55.4
     - -66.1
   * - ROW to its own registers
     - -18.8
     - -84.8
     - -19.4
     - -59.9
   * - Allocator
     - -8.4
     - -42.2
     - -17.9
     - +12.7
   * - RT's registers
     - +21.4
     - +17.3
     - +45.3
     - +47.6
   * - Table reads
     - +10.3
     - -27.2
     - -5.1
     - +10.8
   * - Head
     - +14.2
     - -17.8
     - +2.6
     - +16.6

The larger leaf of a term comes from a compare and a select after the
leaves, which puts them in series with ROW's leaf compares, its worst class
(A and B). B compares every term by its larger leaf and synthesizes to 6,169
cells fewer, with ROW 13 ps behind. D keeps both leaves and adds a second
set of compares on lane 0's leaves; its worst ROW path starts on the chain
side of lane 5, with a data path 11 ps longer than release 1.6's worst at
the same stage and 14 ps more clock skew against it from a later tree.

Run s13a
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of commit 9af2219 (trial
D's RTL) in a clean clone. The bench passed all 16 items with
``mixed_chains_five`` and ``mixed_four_paths`` in the run ``chains``, at
``SLOTS`` 6 and, by ``scripts/bench.sh``, at 12. Sign-off failed on slack
and was stopped with its sdc stage still running::

    FAIL  slack        35 of 36 items passed, 882 s
            fail setup/func/SS: -0.013334 ns (at least 0),
            u_lpred.g_bank[4].u_sram.u_macro/rd_out[2] to
            u_lpred.row_pred_miss[4]$_SDFF_PP0_/D; 6 of 23358 endpoints miss

Every other stage that finished passed (lock, design, size, placement, grid,
structure, bench, macros, coverage, crossings, lvs, electrical, parasitics,
corners, rtl, routing, gatesim, power, drc, ir, mutants). The tree came 30
ps later than release 1.6's (latest register 357.5 ps after the tree,
routed insertion delay 361.4 ps and skew 55.1 ps at SS), the banks were
aimed 24 ps ahead of the latest register (333.5 ps) and clocked at 340.5 ps,
342.9 ps routed, while the flops that take their data stood at 278 ps. By
class, timed with OpenROAD on sign-off's DEF and SS parasitics:

.. list-table:: s13a, routed, SS (ps)
   :header-rows: 1

   * - Class
     - s12 (release 1.6)
     - s13a
   * - Bank reads to ``u_lpred.row_pred_miss``
     - +10.6
     - -13.3
   * - Flops to the banks
     - +81.6
     - +75.4
   * - ROW, to ``u_rtt.write_stamp``
     - +51.9
     - +29.0
   * - ROW, to ``u_rowcalc`` registers
     - +55.0
     - +21.8
   * - Allocator
     - +54.7
     - +42.2
   * - RT's registers
     - +75.2
     - +106.2
   * - Table reads
     - +78.6
     - +74.7
   * - Head
     - +73.9
     - +66.2

The flow's routed DEF held 73.1% of the core in cells, taps and macros
(release 1.6: 71.8%). The kit-update ECO took 30 ps off ROW in release 1.6,
so +21.8 ps would leave it no margin. The four-chain repair is reverted
(commit 6d145d5), the two cases stay in ``make bench-misses``, and the
banks' aim is bounded anew for the next run (commits 8d4dfe1 and b7231e7).
