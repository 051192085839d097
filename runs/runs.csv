run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,util_pct,note
top_place_floorplan_views,cxp_top,ade6889,3_place,-815.3,-4590.4,-1.3,,,,1141,73.9,views from the partitions' floorplans; scan_en pin of 3.3 pF in the slice view; GPL_TIMING_DRIVEN=0 after RSZ-2008; no scan at the top
top_place_chains_wrong,cxp_top,ade6889,3_place,-141.1,-141.1,,,,,,,stitch took all 40 scan ports as the top's own chains; figures not used
top_place,cxp_top,2e6ab70,3_place,0.5,0,2.7,,,7225,1075,73.9,placed partition views; chains 36 to 39 of 354 or 355 flops
top_place_final,cxp_top,2e6ab70,3_place,0.8,0,3.5,,,7229,1075,77.5,slice view at 93.906 um; ideal clocks at SS
top_groute_final,cxp_top,43cb647,5_1_grt,0.8,0,3.5,399,,7229,1075,77.5,global route only; 161 of the overflow in the spine at x 78 to 92 um; middle cut 320 nets on 740 tracks
