r3 to r6: in-group paths, the predictor's miss bits and spare columns
=====================================================================

Release 1.3 misses the light-load rule of Cuatrix-IQ interface, Readiness and
issue, in two ways: a chain of four or more ops in one group is placed ahead
of its producers, because ROW follows two in-group levels, and at ``SLOTS`` =
6 an op is bumped a row although its row has a free slot in a column that no
insert of the cycle takes. These runs took a repair of each through the flow
of release 1.3, unchanged, at 8 threads (r4 at 6), and judged it with
``signoff run --only slack`` on the routed layout. r5 and r6 also went
through the kit-update ECO stage, judged the same way.

In-group paths
--------------

ROW's terms are now the lane itself and every older lane with an in-group
path to it, that lane's sources plus the latencies along the path. RT tries
each set of lanes between two lanes and registers the longest valid chain as
a lane mask. The first form (r3) kept one chain a pair, chosen with every
load at ``HIT_LAT``. It passes ``deep_chains`` but places a consumer 9 cycles
early when a load that the predictor calls a miss lies on the chain that lost
(the bench's ``chain_meet_load_miss``). The second form (r4) keeps a second
chain chosen at ``MISS_DIST``, and ROW takes the longer of the two with the
predictor's answers; it passes every case but ``mixed_chains``, where two
loads on competing chains are answered differently.

Both forms missed setup on the bank reads, by more than release 1.3's
RTL ever did on this flow:

::

    r3  cts: latest register clocked at 360.0 ps
        cts: bank buffer tapped from clknet_3_5__f_clk_trunk_net_1, banks clocked at 363.5 ps
    r4  cts: latest register clocked at 349.7 ps
        cts: bank buffer tapped from clknet_leaf_0_clk_trunk_net_1, banks clocked at 335.6 ps
    r0  cts: latest register clocked at 326.5 ps
        cts: bank buffer tapped from clknet_1_0__f_clk_trunk_net_1, banks clocked at 305.5 ps

The banks' tap aims no earlier than 24 ps before the tree's latest register,
so a later tree (its median register 334 ps against 316 ps in s09's
placement) moved the banks later, while the 36 latency flops behind the
predictor's clock gate stayed on early leaves (278 ps). At sign-off the
banks stood about 53 ps after the flops that take their data, against 20 ps
in release 1.3. In r4 those flops had also moved away from the banks (x 12.7
to 28.1 um, y 50.0 to 63.5 um, against x 40.2 to 42.3 um, y 64.8 to 84.5 um).

r5 registers one miss bit a lane on the plain clock, and ROW selects the
latency from its own copies of ``HIT_LAT`` and ``MISS_DIST``. The latency
select leaves the half cycle of the bank data, and the miss flops stand on
ordinary leaves. The tree and the banks' tap came back to release 1.3's
figures (328.4 and 308.6 ps).

Spare columns
-------------

r6 adds an allocator in which each lane reads its target row across all
columns and a lane whose own columns are full there takes a spare column of
that row, in a grid of lanes by columns; only a lane that finds none is
bumped to its reserve column. It passes ``rows`` at ``SLOTS`` = 6 and 12.
A lane that moves to a spare column can leave its reserve unused while
another lane of the cycle is bumped. A random test of the allocator alone,
written during the trials and run outside the repository, counted 192 such
ops in 109,937 at ``SLOTS`` = 6 and 267 in 201,402 at 12, against 8,326 in
105,245 and 17,914 in 200,747 with the dealt search. Synthesis alone with
ideal clocks read +46.0 ps on the chosen rows and +55.1 ps on the occupancy
(+33.1 and +98.7 with the dealt search).

Results
-------

Sign-off's ``slack`` check on each routed layout, worst setup at SS by class
of start and end register (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - r0 (release 1.3)
     - r3
     - r4
     - r5
     - r6
   * - RTL
     - 8044c80
     - one chain a pair
     - two chains a pair
     - r4 and miss bits
     - r5 and spare columns
   * - Synthesized cells
     - 101,052
     - 98,396
     - 98,577
     - 99,443
     - 104,790
   * - Routed setup, layout tool
     - +9.95
     - -62.4 (36 ends)
     - -37.5 (36 ends)
     - +13.7
     - +12.7
   * - Setup SS, bank reads
     - +16.4
     - -64.2
     - -30.0
     - +17.5
     - +15.8
   * - Setup SS, ROW's worst class
     - +69.0
     - +35.4
     - +43.9
     - +44.1
     - +38.2
   * - Setup TT, FF
     - +59.7, +81.4
     - -0.9, +29.7
     - +24.9, +49.3
     - +60.8, +83.6
     - +59.8, +81.3
   * - Hold, worst corner
     - +10.4
     - +7.0
     - +9.2
     - +3.6
     - +7.6
   * - ECO setup SS, bank reads
     - +14.4
     - not run
     - not run
     - +10.4
     - +8.1
   * - ECO setup SS, ROW's worst class
     - +35.3
     - not run
     - not run
     - +21.6
     - +20.2
   * - ECO hold, worst corner
     - +11.9
     - not run
     - not run
     - +7.5
     - +8.0

ROW's terms cost its worst class 25 to 31 ps against release 1.3 in layout,
although synthesis read ROW faster (-1.5 against -96.6 ps with ideal clocks
for r3's RTL): the latencies along a path are summed from up to five lanes
where release 1.3 added two. The base therefore keeps less than the 48 ps
aimed at for the kit update on ROW as well as on the bank reads
(``eco_setup_margin``), and the ECO stage's repair leaves +20.2 ps there in
r6.

r6's RTL is what release 1.4 takes. r3 and r4 were not taken through the
ECO, and no run here went through drc, lvs or the rest of sign-off. The
allocator's random test is not part of the repository, so its counts rest
on that trial alone.
