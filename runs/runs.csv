run,commit,slots,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,cells,slvt_pct,note
p01,pre-dd9cc5d,12,place,-211.8,-340.8,-7.7,,,,139403,42.5,first full-size placement; 118942 synthesized cells
p02,pre-dd9cc5d,6,place,-276.6,-139.8,-10.1,,,15089,120285,0.7,SLVT barred in layout
p03,pre-dd9cc5d,6,place,-242.3,-188.6,-9.8,2832,,14657,115202,15.8,synthesis Vt kept
p04,pre-dd9cc5d,6,place,-235.3,-216.2,-9.1,2246,,14320,112615,,one 8.64 um channel across the field
p05,pre-dd9cc5d,6,place,-222.7,-250.3,-9.7,1467,,14363,112250,,two 6.48 um channels
p06,dd9cc5d,6,place,-175.5,-135.1,-10.2,2393,,14218,110128,13.8,ready-time expiry from the head flop; same floorplan
p07,dd9cc5d,6,place,-133.4,-97.6,-8.9,3369,,14168,109604,13.8,array as two rows of six at the south edge (rejected)
p08,dd9cc5d,6,place,-309.1,-144.0,-9.1,3554,,14495,113432,12.1,south rows plus table region (rejected)
p09,dd9cc5d,6,place,-523.2,-122.4,-9.3,1200,0,14540,113900,11.9,original field plus table region; trial route clean
p10,3f5357a,6,place,-304.2,-110.3,-10.2,24288,,14689,115746,10.7,head and issue region (rejected)
r01,3f5357a,6,route,-156,-98.7,1.4,91,0,,,11.0,first full run to GDS
r02,3f5357a,6,route,-39.2,,-85.3,241,0,14577,114781,8.9,final table-region floorplan; skew 161 ps; IR 4.3/5.0 %
r03,3f5357a,6,route,,,,118,0,,,,build/flow_final_prev: routed clean in 2 min of detailed routing; full sign-off record of this session (RTL before db5b2b8)
r04,db5b2b8,6,route,,,,9621,9418,,,,same settings after a change of a few gates; detailed routing left 9418 violations and unrouted nets
r05,db5b2b8,6,route,-17.2,,-135.6,330,0,,,10.3,PLACE_DENSITY 0.62 to 0.58; routed clean; clock SS insertion 417 ps skew 217 ps slew 381 ps
r05x,db5b2b8,6,route,-142.7,,-23.6,330,0,,,10.3,r05 timed again with the extraction read back as SPEF; SS insertion 587 ps at the macros
r06,e47405b,6,route,-69.0,,-1.9,398,0,,,13.6,SLVT tree with macro leaf buffers; repair on global routes; SS insertion 375 ps skew 68 ps
r07,97f613d,6,route,,,,3846,4270,,,,M8 and M9 every 10.8 um blocked M6 over the field; stopped in detailed routing
r08,fd085cb,6,route,-131.1,,1.8,1261,0,,,13.0,table-region leaf buffers and tree evening; grid M5 0.216 M8 0.576/10.8 M9 10.8; SS insertion 350 ps skew 47 ps; IR 1.95/2.01 % (flow)
s03,7f87262,6,signoff,-21.2,-0.80,3.4,1261,549 (M7.W.3),16259,128583,13.0,whole sign-off run from a clean checkout (make signoff); SIGNOFF FAIL on slack setup SS and drc M7.W.3 (ir and electrical only for stale pending rows); clock SS 349.8/47.1 ps; IR 2.14/1.92 %
r09,8e4fac0 with 0.312 um M5 straps,6,route,,,,1044,434 at iteration 10,,,,M5 straps 0.312 um for M7.W.3; detailed routing not converging after 24 min; stopped
r10,6dd981c,6,route,-22.1,-0.03,-46.0,1270,,,,,predictor banks clocked through two delay buffers; grid cut pitch 0.078 for M7.W.3; routed repair for any gain; area per period 20; after the tree -18.3 ps and after global routing -17.1 ps (s03 -60.8 and -53.1) but 1324 endpoints missed hold (bank hold 50 ps); routed -70.9/-70.5 ps; stopped in routed repair round 3
r11,3afc672,6,place,-251.5,-28.49,-8.7,,,,,,load bits at the predictor pins (placement only): bank inputs -136.0 ps against -155.8 ps in r10 at placement
e01,6674452 on the s03 database,6,eco,-42.2,,0.9,,,,,12.85,kit-update ECO development run: 12305 changed instances (6888 BUFx2 and 5058 INVxp33 swaps); 0 banned; setup by sign-off timer --only slack at SS func; whole ECO sign-off not run
s04,1ad51c2,6,signoff,-17.2,-0.32,1.0,21187,0 (M7.W.3 gone),,,12.61,whole sign-off run from a clean checkout (make signoff); load bits by the predictor; via pitch 78 nm; routed repair for any gain; SIGNOFF FAIL (21 passed) on setup SS (disp_valid to bank enables), crossings in shift (reset entry added after) and clocks, sdc, constrained, exceptions (timing session at SS over its 60 minutes on a shared machine); drc failed only on the stale M7.W.3 row; IR 2.14/1.92 %; clock SS 343.5/42.5 ps
r12,a211f7c with valid pins by the predictor and load-outcome flops at their pins,6,route,-58.7,-11.83,5.2,317,,,,,valid bits at the east end of the predictor span and lm_*_q held at their pins; every class worse (after the tree -115.9 after global routing -99.5); backed out; r12b with two repair settings gave equal figures
s05,862904a,6,signoff,-17.2,-0.32,1.0,,0,16340,129323,12.61,release run from a clean checkout (make signoff); layout equal to s04; SIGNOFF OPEN cuatrix_iq (27 passed; open: slack, the pending setup miss at SS); every own check passes; the ECO stage stopped on two router shorts that extraction refused, so the ECO sign-off did not run
e02,4d7a024 on the s05 layout,6,eco,-79.6,-4.60,,,0 router markers; drc passes,,129347,12.48,kit-update ECO on the s05 database (make eco at 4 threads): 12403 changed instances; second routing call cleared two shorts; own ECO checks all pass (0 banned; clock SS 355.4/45.7 ps); sign-off on the database (second try after a full disk): setup SS -79.6 ps (260 endpoints), slew at SS 5 pins over (383 ps), the rest passes; SIGNOFF FAIL (27 passed; failed electrical; open slack)
s06,9d3bb6e,6,signoff,-17.2,-0.32,1.0,,0,16340,129323,12.61,release 1.0: make signoff from a clean checkout of both levels (3 h 52 min); base layout and ECO layout byte-identical to s05 and e02; SIGNOFF OPEN cuatrix_iq (27 passed; open: slack) and SIGNOFF OPEN cuatrix_iq_eco (27 passed; open: slack -79.6 ps and electrical 5 slew pins at SS; all pending); every own check and ECO own check passes; make handoff built both releases
r13,7402696 (route stage on the s05 database at 4 threads),6,route,-15.9,-0.40,5.1,,,,,,ten routed repair rounds with the extra ones and period priced at 20 times area (set_opt_config in the hook); layout tool's figures (s05 -20.7 and -0.92 ns); worst endpoints the predictor bank enables and addresses from the dispatch ports
e03,7402696 on the s05 layout,6,eco,-57.3,-8.40,5.1,,0 router markers,,129347,12.48,ECO with ten routed repair rounds and the extra ones and period priced at 20 times area; layout tool's figures (e02 -99.8 ps and 5 pins over limits); 0 pins over limits; 12449 changed instances; every ECO own check passes; sign-off not run
e04,7402696 on the r13 layout,6,eco,-66.6,,5.1,,0 router markers,,129534,12.47,ECO of the new script on r13's layout: layout tool's figures (swapped -113.4 ps; 0 pins over limits); 12429 changed instances; every ECO own check passes
r13s,7402696 on r13's layout,6,signoff-partial,-14.7,-0.23,1.0,,,,,,signoff run --only slack electrical of trial r13: setup SS -14.7 ps (36 endpoints; release 1.0 -17.2); electrical passes
e04s,7402696 on r13's layout,6,signoff-partial,-64.5,-3.88,2.1,,,,,,signoff run --only slack electrical of trial e04: ECO setup SS -64.5 ps (220 endpoints; release 1.0 -79.6) from disp_valid[5] to bank 7's enable; electrical passes (the two pending slew rows stale)
r14,a797992 with one delay buffer before each predictor bank clock,6,route,-44.8,-4.58,5.1,,,,,,bank clocks 25 ps later at SS (they stood 38.7 ps before the ports' reference); after the tree -74.8 (s06 -105.2) but 61 hold buffers after the tree and routed repair ended at -44.8 at bank 7's enable (r13 -15.9); not committed
t01,4532ab8 with setup margins 60 and 65 ps,6,route,-12.7,-0.39,5.7,388,,,,,release 1.0's RTL with setup margins 60 ps after the tree and 65 ps after routing; after the tree -61.5 (ROW) and the repair stopped at the default price of period
t02,uncommitted (port bits registered and grant in RT; scoreboard change),6,cts,-133.9,,,,,,,,predictor bank data to row_pred_lat with the banks evened with the tree 126 ps after the capturing flops; repair gave up on the other classes
t03,uncommitted (grant from flops and per-bank tag compare; price 20),6,route,-78.0,-4.54,6.6,68,,,,,scoreboard classes gone (+20.5 ps and up); banks 64 ps late on a leaf net
t04,uncommitted (grant word and tag registered at the ports; closing every end within reach),6,route,-102.3,,5.1,86,,,,,seven bank inverters on one leaf net left the banks 96 ps late; every other class but ROW at +25 ps or better
t05,uncommitted (one-hot producer lanes),6,cts,,,,,,,,,stopped: same bank tap as t04
t06,25cc13e's RTL with one BUFx16f for the bank inverters,6,route,-11.5,-0.19,6.6,124,,,,,banks 7 ps after the predictor's flops; own clock report skew 41.1 ps at SS
t06s,25cc13e's RTL on t06's layout,6,signoff-partial,-7.0,-0.064,6.8,,,,,,signoff run --only slack electrical: setup SS -7.0 ps (18 endpoints) from a bank's data to row_pred_lat; next class +26.5 ps (ROW); electrical passes
t06e,25cc13e's RTL on t06's layout,6,eco,-13.4,,22.5,,0 router markers,,,,kit-update ECO (layout tool's figures): swaps -16.7 ps; 11621 swapped 132 resized 245 added
t06es,25cc13e's RTL on t06's layout,6,signoff-partial,-7.9,-0.115,6.5,,,,,,ECO signoff run --only slack electrical: setup SS -7.9 ps (20 endpoints) on the same predictor path; the kit update cost 0.9 ps there and 15 to 62 ps on ROW and head classes; electrical passes
t07,25cc13e,6,route,24.2,0,5.2,149,,,,13.79,banks tapped from the trunk's end; own checks pass but the clock report (skew 70.2 ps at SS over 60); ECO in the layout tool +5.2 ps
t08,uncommitted (lead bound 45 ps before the latest register),6,cts,,,,,,,,,stopped: the bound would not have bound
t09,uncommitted (lead bound 24 ps before the latest register),6,cts,-34.5,,,,,,,,stopped: the second pass took a farther tap (147 ps to the banks) and left them 13 ps late
t10,this commit's settings before the taps were kept to ungated nets,6,route,7.3,0,6.9,113,,,,14.75,banks 5 ps before the predictor's flops by the estimate; own checks pass (clock SS 341.3/47.7 ps); routed base utilization 70.6%
t10s,t10's layout,6,signoff-partial,12.4,0,6.8,,,,,,signoff run --only slack electrical: setup SS met at +12.4 ps (bank data to row_pred_lat); next class +27.2 ps (ROW); electrical passes; the pending setup row failed as stale
t10e,t10's layout,6,eco,1.6,,23.3,,0 router markers,,,14.64,kit-update ECO (layout tool's figures): swaps -34.1 ps; 12314 swapped 231 resized 257 added; ECO own checks pass but the floorplan check (utilization 71.0% over 70%)
t11,this commit (to the tree),6,cts,,,,,,,,,the taps kept to ungated nets: the same bank tap as t10 (clknet_1_0__f_clk_trunk_net_1, banks at 305.5 ps); stopped after the tap
t10es,t10's layout,6,signoff-partial,9.2,0,6.7,,,,,,ECO signoff run --only slack electrical: setup SS met at +9.2 ps (the same predictor path; the kit update cost 3.2 ps there and 9 to 27 ps on ROW's classes); electrical passes; the pending setup row failed as stale
t12,t11's placement with the repairs giving slack beyond their target back for area,6,route,7.7,0,,,0,,,,routed utilization 70.1% (t10 70.6%); 5651 hold buffers of which 3294 BUFx2 and 2315 in chains
t12e,t12's layout,6,eco,-12.3,,22.8,,0 router markers,,,,kit-update ECO (layout tool's figures): swaps -20.2 ps; repaired -12.3 ps on ROW (prev_stamp[29] to alloc_target); 12601 swapped 212 resized 197 added; ECO floorplan check 70.5%; the slack setting was taken back
s07a,86026f5,6,route,-13.5,,,,0,,,,clean make signoff stopped after the flow: delay cells HB2xp67 to HB4xp67 freed for the whole layout; 3521 hold cells; routed utilization 69.5%; another bank tap and early latency registers: bank reads -13.5 ps (29 ends)
s07b,461e707,6,place,,,,,,,,,clean make signoff stopped in placement: the slack setting of t12 was taken back first
s07,92f9c09,6,signoff,7.6,0,7.4,,0,17174,132283,14.58,release 1.1: make signoff from a clean checkout of both levels (3 h 11 min); SIGNOFF PASS cuatrix_iq (28 passed); every own check and self-test passes; routed utilization 70.4%; make handoff-base passes
s07e,92f9c09,6,signoff,6.6,0,7.6,,0,17296,132600,14.47,release 1.1 ECO in s07: 11303 swapped 239 resized 317 added; SIGNOFF PASS cuatrix_iq_eco (29 passed); ECO own checks pass but the floorplan check (utilization 70.8% over 70%) so make exits 2; make handoff-eco passes
s07r,a3101ad on s07's build,6,release,6.6,0,7.6,,0,17296,132600,14.47,signoff run --release on cuatrix_iq_eco: SIGNOFF PASS (30 passed; record compared against runs/signoff.csv); --release on cuatrix_iq follows in s07rb
s07rb,0f2c5cc on s07's build,6,release,7.6,0,7.4,,0,17174,132283,14.58,signoff run --release on cuatrix_iq: SIGNOFF PASS (29 passed; record compared against runs/signoff.csv)
t13,fe9cbe4 from s07's placement,6,route,16.5,0,9.9,,0,16806,,,scan chains ordered by clock leaf after the tree; hold cells 3339 (s07 4225); routed utilization 69.3% (s07 70.4%); setup and hold by signoff run --only slack
t13e,t13's layout,6,eco,-10.8,,33.5,,0 router markers,16895,,,kit-update ECO (layout tool's figures): repaired -10.8 ps on ROW (prev_stamp[31] to write_stamp[22]); 9382 swapped 103 resized 256 added; utilization 69.6% by own count; the same with the layout tool's high effort
t13v,t13's layout with a30a417's ECO,6,eco,7.8,,33.5,,0 router markers,,,,ECO with the SLVT pass at its 20 ps margin ahead of its repair: 944 cells to SLVT; 9392 swapped 944 resized 0 added
t14,a30a417 from t13's tree,6,route,16.4,0,10.4,,0,16788,,,SLVT pass at 60 ps after detailed routing (3003 cells); routed utilization 69.2%; by signoff run --only slack every class but the bank reads (+16.4) has +66.9 ps or more
t14e,t14's layout,6,eco,7.3,,33.5,,0 router markers,,126307,16.36,kit-update ECO (layout tool's figures): 9 cells to SLVT; 9381 swapped 9 resized 0 added; own checks: utilization 69.4%; 0 banned; vt-mix 16.36%
s08,a30a417,6,signoff,16.4,0,10.4,,0,16788,126287,16.43,release 1.2: make signoff from a clean checkout (2 h 40 min); SIGNOFF PASS cuatrix_iq (28 passed); every own check and self-test passes; routed utilization 69.2%; every class but the bank reads +66.9 ps or more; make handoff-base passes
s08e,a30a417,6,signoff,14.4,0,11.9,,0,16852,126287,16.36,release 1.2 ECO in s08: 9381 swapped 9 resized 0 added; SIGNOFF FAIL cuatrix_iq_eco on rtl alone (the RTL reader crashed with signal 11; 28 passed); every ECO own check passes (utilization 69.4%) so make exits 2 on the rtl error
s08r,bac96e1 on s08's build,6,release,14.4,0,11.9,,0,16852,126287,16.36,signoff run --release on cuatrix_iq_eco: SIGNOFF PASS (30 passed; rtl and record among them); make handoff-eco passes
r0,8044c80,6,route,16.4,0,10.4,,0,,,,release 1.2's RTL through its flow on this machine (6 threads); signoff run --only slack repeats s08: setup SS +16.4 (bank reads) hold +10.4; ROW's worst class +69.0; reference for r1
r1,34dd750,6,route,-42.6,,7.2,,0,,,,array allocator (rows cases pass in the bench); by signoff run --only slack: setup SS -42.6 on the bank reads TT +17.5 FF +47.8; ROW's worst class +19.5; allocator +55.2; 106831 synthesized cells; routed utilization 72%; not taken into the release
r2,bb25553,6,route,-65.6,,5.9,,0,,,,array allocator with ROW's cells held in a region south of the predictors and west of x 90 um; by signoff run --only slack: bank reads -65.6 ROW +13.7 allocator +15.6; worse than r1; region not kept
s09,fe3f2c0,6,signoff,16.4,0,10.4,,0,16788,126287,16.43,release 1.3: make signoff from a clean checkout (RTL and flow of release 1.2); SIGNOFF PASS cuatrix_iq (28 passed) with s08's figures; every own check and self-test passes (selftest-handoff among them); the ECO's sign-off was killed 13 min in by the out-of-memory killer after a base --release run and make handoff-base were started beside it; make exited 137
s09e,fe3f2c0,6,eco,,,,,0 router markers,,126287,16.36,release 1.3 ECO stage in s09: 9381 swapped 9 resized 0 added as in s08; every ECO own check passes (utilization 69.4%; 0 banned; vt-mix 16.36%; frozen die macros and pins)
s09r,fe3f2c0 on s09's build,6,release,14.4,0,11.9,,0,16852,126287,16.36,signoff run --release on cuatrix_iq_eco alone after the OOM: SIGNOFF PASS (30 passed; rtl and record among them) with s08's figures; make handoff-base and make handoff-eco pass with clk minimum periods 932.4 and 937.5 ps at SS
s09b,fe3f2c0 on s09's build,6,release,16.4,0,10.4,,0,16788,126287,16.43,signoff run --release on cuatrix_iq alone after s09: SIGNOFF PASS (29 passed; record among them) with s08's figures
r3,145cfbf with one in-group chain a pair,6,route,-64.2,,7.0,,,,98396,,in-group paths chosen in RT (one chain a pair at HIT_LAT); by signoff run --only slack: setup SS -64.2 on the bank reads TT -0.9 FF +29.7; ROW's worst class +35.4; tree's latest register 360.0 ps and banks 363.5 ps after the tree
r4,145cfbf,6,route,-30.0,,9.2,,,,98577,,two chains a pair (6 threads); by signoff run --only slack: setup SS -30.0 on the bank reads TT +24.9 FF +49.3; ROW's worst class +43.9; latency flops moved away from the banks
r5,2a43c8e,6,route,17.5,0,3.6,,,,99443,,miss bits on the plain clock and the latency select in ROW; by signoff run --only slack: setup SS +17.5 (bank reads) TT +60.8 FF +83.6; ROW +44.1; tree back to release 1.3 (latest 328.4 banks 308.6 ps)
r5e,2a43c8e on r5's layout,6,eco,10.4,0,7.5,,,,,,ECO stage on r5 and signoff run --only slack on cuatrix_iq_eco: setup SS +10.4 (bank reads) TT +57.2 FF +80.3; ROW +21.6
r6,109d53c,6,route,15.8,0,7.6,,,,104790,,r5 and the spare-column allocator; by signoff run --only slack: setup SS +15.8 (bank reads) TT +59.8 FF +81.3; ROW +38.2; allocator +54.5
r6e,109d53c on r6's layout,6,eco,8.1,0,8.0,,,,,,ECO stage on r6 and signoff run --only slack on cuatrix_iq_eco: setup SS +8.1 (bank reads) TT +52.5 FF +76.3; ROW +20.2
s10,ad90c6d,6,signoff,15.8,0,7.6,,0,17701,136957,19.61,release 1.4: make signoff on the layout of its first run (007ad91; stopped on the design check's 12-run limit); SIGNOFF PASS cuatrix_iq (28 passed); every own check and self-test passes; mutants 26 of 30; coverage 99.6/99.4%
s10e,ad90c6d,6,eco,8.1,0,8.0,,0,,136962,19.60,release 1.4 ECO level in s10: SIGNOFF PASS cuatrix_iq_eco (29 passed); 9556 changed instances (9188 swapped 363 resized 5 added) and 0 banned; ECO floorplan check misses on utilization 72.2% against 70%, so make signoff ended with status 2
s11,c975709,6,signoff,15.8,0,7.6,,0,17701,136957,19.61,release 1.5: make signoff on s10's layout kept by its stamps; new bench cases for mutants 15 and 23; SIGNOFF PASS cuatrix_iq (28 passed); mutants 28 of 30 and 18 of 20; every other figure s10's
s11e,c975709,6,eco,8.1,0,8.0,,0,,136962,19.60,release 1.5 ECO level in s11 on s10's ECO database: SIGNOFF PASS cuatrix_iq_eco (29 passed); ECO floorplan check misses on utilization 72.2% against 70% as in s10, so make signoff ended with status 2
u1,trial on 2ef6c4b,6,synth,,,,,,,102140,,every chain that no other contains (four for lanes 0 and 5) with RT's sums at HIT_LAT; ROW compares bases; synthesis only: ROW -120.7 ps against -68.8 ps for 2ef6c4b (ideal clocks and unbuffered fanout)
u2,trial on 2ef6c4b,6,place,-279.6,,,,,,105700,,u1 with the sources' offsets from the head formed in RT; at placement ROW -221.7 and table reads -260.7 ps against -114.9 and -181.9 ps for 2ef6c4b
u3,trial on 2ef6c4b,6,place,-316.6,,,,,,106192,,u2 with a local head copy and the previous group's offsets from ROW's sums; ROW -316.6 ps at placement
u4,trial on 2ef6c4b,6,cts,-179.7,,,,,,104562,,offsets back in ROW and early operands summed first; after the tree (ideal clock) ROW -179.7 ps against -26.4 ps for 2ef6c4b; rejected
u5,trial on 2ef6c4b,6,cts,-52.9,,,,,,107984,,ROW's leaf-pair compares kept with four chains for lanes 0 and 5 and RT's sums; exact; after the tree ROW -51.2 ps and 3200 cells more than 2ef6c4b; rejected
u6,5d9d454,6,cts,-10.7,,,,,,105385,,RT keeps the two chains that no other contains for lanes up to four apart; ROW unchanged; after the tree ROW -10.7 ps; taken for release 1.6
s12,df47aae,6,signoff,10.6,0,2.1,,0,17643,136189,19.97,release 1.6: make signoff from a clean checkout; RT keeps the two chains that no other contains; SIGNOFF PASS cuatrix_iq (28 passed); ROW +51.9 ps and every class but the bank reads +48 ps or more; bank tap 312.3 ps against its aim of 303.0; mutants 28 of 30 and 18 of 20; coverage 99.7/98.9%
s12e,df47aae,6,eco,3.6,0,2.4,,0,17702,136190,19.96,release 1.6 ECO level in s12: SIGNOFF PASS cuatrix_iq_eco (29 passed); 8774 changed instances (8658 swapped 115 resized 1 added) and 0 banned; ECO floorplan check misses on utilization 72.0% against 70% so make signoff ended with status 2
trA,trial on 4325698,6,cts,-92.8,,,,,,103265,,RT gives lane 5 four chains from its producers' two; ROW compares lane 0's term of lane 5 by its larger leaf; after the tree (propagated clocks) ROW -92.8 ps against -42.2 ps for s12's database at the same stage; rejected
trB,trial on 4325698,6,cts,-55.4,,,,,,99216,,as trA with every term of ROW compared by its larger leaf; 6169 cells fewer than s12 but ROW -55.4 ps and every other class 6 to 15 ps behind s12 at the same stage; rejected
trD,trial on 4325698,6,cts,-66.1,,,,,,106118,,as trA with both leaves of lane 0 compared against the four chains (exact); after the tree ROW -66.1 ps against -42.2 ps for s12; taken for s13a
s13a,9af2219,6,signoff,-13.3,,,,,,,,make signoff of trial D's RTL: FAIL slack (setup SS -13.3 ps on the bank reads with the banks at 342.9 ps routed against capture flops at 278 ps); ROW +21.8 ps; stopped during sdc; the four-chain RTL reverted in 6d145d5
s13,b7231e7,6,signoff,33.8,0,5.7,,0,17708,,21.06,make signoff with release 1.6's RTL and the banks' clock through four buffers from the trunk (banks 287.4 ps at the tree against 312.3 in s12): SIGNOFF PASS cuatrix_iq (28 passed); bank reads +33.8 ps but ROW +42.7 and allocator +46.6; own clock report 64.5 ps skew at SS over 60; not released
s13e,b7231e7,6,eco,28.5,0,6.2,,0,17761,,21.21,ECO level of s13 (ECO stage made again by hand on s13's base): SIGNOFF PASS cuatrix_iq_eco (29 passed); 8752 changed instances; ECO floorplan check 72.2% over 70%; ECO clock report 70.0 ps skew at SS over 60; make handoff-eco passes (clk 932.7 ps SS)
