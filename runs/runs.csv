run,commit,slots,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,cells,slvt_pct,note
p01,pre-dd9cc5d,12,place,-211.8,-340.8,-7.7,,,,139403,42.5,first full-size placement; 118942 synthesized cells
p02,pre-dd9cc5d,6,place,-276.6,-139.8,-10.1,,,15089,120285,0.7,SLVT barred in layout
p03,pre-dd9cc5d,6,place,-242.3,-188.6,-9.8,2832,,14657,115202,15.8,synthesis Vt kept
p04,pre-dd9cc5d,6,place,-235.3,-216.2,-9.1,2246,,14320,112615,,one 8.64 um channel across the field
p05,pre-dd9cc5d,6,place,-222.7,-250.3,-9.7,1467,,14363,112250,,two 6.48 um channels
p06,dd9cc5d,6,place,-175.5,-135.1,-10.2,2393,,14218,110128,13.8,ready-time expiry from the head flop; same floorplan
