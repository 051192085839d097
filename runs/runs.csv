run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,util_pct,note
top_place_floorplan_views,cxp_top,ade6889,3_place,-815.3,-4590.4,-1.3,,,,1141,73.9,views from the partitions' floorplans; scan_en pin of 3.3 pF in the slice view; GPL_TIMING_DRIVEN=0 after RSZ-2008; no scan at the top
top_place_chains_wrong,cxp_top,ade6889,3_place,-141.1,-141.1,,,,,,,stitch took all 40 scan ports as the top's own chains; figures not used
top_place,cxp_top,2e6ab70,3_place,0.5,0,2.7,,,7225,1075,73.9,placed partition views; chains 36 to 39 of 354 or 355 flops
top_place_final,cxp_top,2e6ab70,3_place,0.8,0,3.5,,,7229,1075,77.5,slice view at 93.906 um; ideal clocks at SS
top_groute_final,cxp_top,43cb647,5_1_grt,0.8,0,3.5,399,,7229,1075,77.5,global route only; 161 of the overflow in the spine at x 78 to 92 um; middle cut 320 nets on 740 tracks
sdc-partition-budgets,cxp_slice,e7c6297,synth,27.4,0,,,,13542,1764.7,,unplaced OpenSTA at SS; inputs 45% and outputs 75% gave -24.7 ps on fwd_addr (FIFO head mux) and were moved to 50% and 70%
sdc-partition-budgets,cxp_tracker,e7c6297,synth,87.6,0,,,,7480,966.4,,unplaced OpenSTA at SS after the move to 50% and 70%; worst lnk_link_up to u_tx_queue.credit_count
slice-place-blockage,cxp_slice,working tree before 542b25d,3_5_place_dp,,,,,,,,,failed: DPL-0033 placed-in-rows check on 1248 end caps inside the partial pin-side blockages
tracker-place-halo,cxp_tracker,working tree before 542b25d,2_2_floorplan_macro,,,,,,,,,failed: MPL-0006 macro plus the 10 um default halo wider than the 21.17 um core
slice-place-eb32,cxp_slice,542b25d,3_5_place_dp,0.36,0,,,,16330,2204.3,53.0,EB_ENTRIES 32 netlist on the 89.208 um outline; supply pins of placement buffers still open
slice-ci-supply,cxp_slice,542b25d,3_3_place_gp,,,,,,,,,failed: ci-flow found repair buffers with VDD and VSS unconnected; global_connect added after stitching and repair
tracker-place-wide,cxp_tracker,542b25d,3_5_place_dp,48.95,0,,,,8922,1099.9,47.8,23.328 um outline too large for the 52% target
slice-place-eb48-narrow,cxp_slice,working tree between 542b25d and 00708b0,3_5_place_dp,-0.84,-1.46,,,,18753,2652.4,56.0,EB_ENTRIES 48 on the 89.208 um outline; over the 54% target
slice-place,cxp_slice,00708b0,3_5_place_dp,0.16,0,,,,19062,2648.2,53.2,EB_ENTRIES 48 on the 93.906 um outline; ideal clocks; ci-flow checks pass on 3_3_place_gp
tracker-place,cxp_tracker,00708b0,3_5_place_dp,122.55,0,,,,8919,1102.0,50.0,22.41 um outline; ideal clocks
top_groute_density30,cxp_top,43cb647,5_1_grt,1.9,0,2.9,3729,,7282,1086,77.5,PLACE_DENSITY=0.30 on the command line: overflow 399 to 3729 (3288 in cells of capacity 0 at the partitions); kept at 0.45
eb-entries,cxp_slice,31fc62d,synth,,,,,,17278,,,"generic Yosys cells at EB_ENTRIES 48 (10394 at 16, 13775 at 32); 48 chosen as nearest the planned total"
mutants-tracker,cxp_tracker,31fc62d,bench,,,,,,,,,mutants 25 of 30 (bar 26): four survivors on the unconnected evt_back_inv_sent; output removed in de620a4 and the rerun passed
top_place_tied_fields,cxp_top,322bec2,3_place,0.75,0,,,,,,77.5,reserved lnk_tx_data bits tied at the top; early sign-off passes lock placement sdc constrained exceptions; clock pin west of the keep-out
mutants-slice,cxp_slice,af0a59d,bench,,,,,,,,,mutants 25 to 28 of 30 after the evict_full run allocates entries 29 to 32 back to back
tracker-cts-stock,cxp_tracker,d578780,4_1_cts,,,,,,,,,stock clustering: flops 276.5 to 369.0 ps at SS; gated branches 282 to 340 ps against 363 ps on the ungated tree
tracker-cts,cxp_tracker,d578780,4_1_cts,10.83,0,9.07,,,,,,clock gates clustered within 20 um and aligned by delay buffers; root padded to 364.8 ps mean
slice-cts-cmp,cxp_slice,d578780,4_1_cts,-39.93,-322.6,8.49,,,,,,cmp_eb_index input to the eviction-buffer next entry; fixed by the RTL change of 338cbd0
slice-cts,cxp_slice,338cbd0,4_1_cts,2.17,0,8.21,,,,,,after the eviction-buffer change; mean flop arrival 375.3 ps
tracker-route-narrow,cxp_tracker,f887774,6_report,,,,0,0,,,54.2,sign-off failed on same-named tap buffer and net; scan_en slews 446 ps; 20.25 um core over the utilization target
tracker-signoff,cxp_tracker,674ff61,6_report,7.0,0,8.9,0,0,9292,1249.1,52.0,sign-off FAIL: structure (link message fields) and scan_out port buffers; 25 checks passed
slice-signoff-prestitch,cxp_slice,f5dea35,6_report,6.8,0,3.2,0,0,19929,2912.5,54.8,sign-off FAIL: 52 scan enable pins over the 320 ps slew limit (353 ps) and scan_out port buffers; 26 checks passed
slice-eco-slew-trial,cxp_slice,f5dea35,5_2_route,,,,,,,,,routed-database slew repair on a copy; incremental route restarted the whole block (280k markers at 40%); stopped after 13 min
tracker-signoff-pass,cxp_tracker,92ca312,6_report,18.8,0,7.6,0,0,9289,1249.0,52.0,SIGNOFF PASS with 27 checks passed; IR drop 0.59%; 16.9 mW at TT
slice-signoff-pass,cxp_slice,92ca312,6_report,1.4,0,5.5,0,0,20406,2953.9,55.1,SIGNOFF PASS with 27 checks passed; worst slew 288.5 ps; IR drop 0.37%; 27.4 mW at TT
top-route-routed-views,cxp_top,cb27e62,6_report,-32.5,,-31.1,0,2,10360,,,views of the routed partitions; trunk nets renamed by cxp_top_net_names.tcl; sign-off FAIL on slack clocks electrical gatesim and one short at the clock pin
flat-sta-routed,all,cb27e62,6_report,-32.5,-210.4,-44.9,,,,,,flat OpenSTA on every level's netlist and SPEF; hold misses at the slice response FIFO outputs into the top
clock-report-routed,all,cb27e62,6_report,,,,,,,,,port registers within 43.4 ps of the top's mean at SS and 27.9 ps at FF (window 52.1 ps)
scan-sim-routed,all,cb27e62,6_final,,,,,,,,,52 chains of three levels shift bit for bit on the routed netlists
xcheck-routed,cxp_top,cb27e62,6_final,,,,,,,,,"57 control outputs known from cycle 5 on RTL, elaboration and the routed netlists"
top-place-port-buffers-channel,cxp_top,f67b367,3_place,,,,,,,,,port buffers moved to their ports; 16 in the channel between the columns legalized 98 um away (no free site there); top chain ports without buffer; figures not used
top-place-port-buffers,cxp_top,751660f,3_place,0.25,0.0,,,,,,,every port buffer within 8 um of its port; 22 repeaters on 34 nets; one cell legalized 93 um away (not traced)
top-cts-area-taps-pattern,cxp_top,751660f,4_cts,,,,,,,,,taps per free area; the report's tap pattern found only clk_tap_top_east; insertion 950 ps; figures not used
top-cts-area-taps,cxp_top,b603515,4_cts,18.2,0.0,7.4,,,,,,insertion 640 ps at SS (950 before); top registers 612 to 671 ps against partition registers 630 to 667; 337 leaf and 0 extra partition delay buffers; 159 hold buffers
top-grt-no-repair,cxp_top,b603515,5_1_grt,-73.2,,,0,,,,,global route without the flow's repair: slews to 485 ps on nets from the west strip's reset and test ports that run 198 um along the south edge on M2; worst setup path to a scan enable pin
top-grt-repair,cxp_top,b603515,5_1_grt,-14.3,,,0,,,,,"same with SKIP_INCREMENTAL_REPAIR=0 (200 s); 30 slew misses repaired, 72 hold buffers; gate clones loaded long nets (644 ps); a repair_design after it left the same 13 pins, setup -38.7 ps; the hook was dropped"
top-route-placed-pins,cxp_top,7c151b7,6_report,-4.5,,,0,1,,,,reset and test ports in the tracker channel; repair at global route; slew margins; flat setup +5.0 ps and hold -48.8 ps (shift SS: rst_n into the synchronizer) and -23.8 ps (chain starts); cross-level clock window -25.9 to +41.3 ps
make-signoff-whole,all,b603515,6_final,,,,,,,,,make signoff RECORD=1 from a clean clone (f67b367 moved to b603515 before the top): tracker PASS; slice FAIL (setup -4.3 ps and slews to 369 ps); top FAIL (204 nets without parasitics; power; ir; levels; open slack clocks electrical); clock report FAIL (-54.4 ps against 52.1)
slice-margins,cxp_slice,eee5819,6_final,6.0,,4.9,0,0,,2981.2,54.9,slew margin 30% and setup margin 10 ps from a clean clone at 4 threads; SIGNOFF PASS with 28 checks; worst slew 289.4 ps
top-rebuild,cxp_top,5e87aa2,6_final,-0.0,,-2.4,0,1,10671,,,"top on the routed partitions of 92ca312 with the hold pads; names of 25bccc9 applied by make top-names; flat setup +22.7 ps and hold -0.3 ps (SS) and -5.6 ps (FF, 21 ends); cross-level -25.7 to +36.3 ps; sign-off in runs/cxp_top_rebuild.rst"
slice-back-inv-queue,cxp_slice,f1b4112,6_final,-4.0,-9.2,4.9,0,0,20960,3072.4,,"slice with the back-invalidate queue at a 10 ps setup margin (4 threads); sign-off FAIL on output setup (6 of 135 outputs, fwd_addr from the queue head) and record; build not kept (runs/slice-back-inv-queue.rst)"
top-closure-experiment,cxp_top,df46727,6_final,,,,0,0,9885,,,"top on the partitions of 92ca312 with scan order by leaf, leaf diameter 30 um, one buffer per port and no router cap (6 threads): leaf changes 169, CTS hold buffers 385, widest leaf 42 um, 0 markers at iteration 7; build not kept (runs/cxp_top_closure.rst)"
make-signoff-closure,all,ebf68ec,6_final,11.5,,-6.2,0,0,102218,,55.8,make signoff RECORD=1 THREADS=7 from a clean clone: slice PASS (setup +11.5 ps) and tracker PASS (+20.5 ps); top FAIL on hold -6.2 ps at one shift endpoint and clock pin slew 68.3 ps at 5 pins; flat-sta FAIL on the same endpoint; clock-report scan-sim xcheck check-targets check-floorplan PASS (runs/signoff-closure.rst)
eco-cxp_slice-round1-eee5819,cxp_slice,5265f69,6_final,-4.6,,,0,0,,,,1.0 GHz revision round 1 on the slice of eee5819: 38 Vt swaps; sign-off at 1000 ps -4.6 ps at 3 endpoints (runs/eco-cxp_slice-trial-round1.rst)
eco-cxp_slice-round2-eee5819,cxp_slice,6f0530d,6_final,15.2,,1.9,0,0,,,,"1.0 GHz revision round 2: 131 more Vt swaps (169 cells touched, 0.82%, SLVT 1.91%); timing passes at 1000 ps; rtl and gatesim fail on the old start netlist (runs/eco-cxp_slice-trial-round2.rst)"
rebuild-repeat,cxp_slice,33c1d7a,6_final,7.454,,,,,,,,two clean clones at 2 threads identical through 6_final in netlist DEF SPEF and GDS (runs/rebuild-repeat.rst)
eco-cxp_slice-round1-ebf68ec,cxp_slice,ebf68ec,6_final,-5.5,-20.7,4.9,,,,,,1.0 GHz round 1 on the slice of the whole run: 48 Vt swaps read -5.5 ps in the ECO; detailed routing of the 131 stripped nets stopped with DRT-1231 (pins without access point on untouched flops); no database
top-close,cxp_top,ce3f8e2,6_final,15.0,0.0,3.1,0,0,9691,1361.3,,make top-close on the routed top of the whole run of ebf68ec (leaf driver moved 90.7 um to its 5 registers; 1 delay cell by the hold-fix stage; 0 router markers); SIGNOFF PASS 29 checks; flat-sta clock-report scan-sim xcheck check-targets check-floorplan PASS (runs/signoff-closure.rst)
eco-cxp_slice-round1,cxp_slice,c0ba4bd,6_final,7.1,0.0,6.2,0,0,20791,,,1.0 GHz revision round 1 on the slice of the whole run of ebf68ec (same DEF as e031d18): 102 Vt swaps made by swapMaster with every wire kept (5 launching registers among them); 0.49% touched; SLVT 4.55%; SIGNOFF PASS 29 checks at 1000 ps (runs/eco-cxp_slice-round1.rst)
eco-cxp_tracker-round1,cxp_tracker,c0ba4bd,6_final,9.1,0.0,5.8,0,0,9362,,,1.0 GHz revision round 1 on the tracker of the whole run of ebf68ec (same DEF as e031d18): 37 Vt swaps by swapMaster with every wire kept; 0.40% touched; sign-off FAIL on record only (figures already recorded by round 2); the ECO session had read -2.9 ps at one clock-gate enable (runs/eco-cxp_tracker-round1.rst)
eco-cxp_tracker-round2,cxp_tracker,c0ba4bd,6_final,20.9,0.0,5.6,0,0,9362,,,1.0 GHz revision round 2: 3 cells sized up on the rst buffer tree with legalization and reroute (0 router markers); 0.42% touched; SLVT 0.62%; SIGNOFF PASS 29 checks at 1000 ps (runs/eco-cxp_tracker-round2.rst)
eco-cxp_top-round1,cxp_top,32de170,6_final,16.7,0.0,3.1,0,0,9691,1361.3,,1.0 GHz revision round 1 on the closed top of ebf68ec/ce3f8e2 (same DEF as e031d18) with the partitions' rounds: 54 Vt swaps by swapMaster with every wire kept; 0.56% touched; SLVT 2.49%; SIGNOFF PASS 30 checks at 1000 ps with --record (runs/eco-cxp_top-round1.rst)
checks-1ghz,all,32de170,6_final,7.5,0.0,3.1,,,,,,REVISION=1ghz own checks on the three rounds' final databases: flat-sta PASS (setup +7.5 ps SS; hold +3.1 ps FF); clock-report PASS (tracker port registers 40.1 ps SS against a 50.0 ps window); scan-sim; xcheck; check-targets and ECO targets PASS (runs/eco-cxp_top-round1.rst)
signoff-e031d18,all,e031d18,6_final,11.5,0.0,3.1,0,0,102219,,55.8,whole run make signoff RECORD=1 THREADS=7 from a clean clone: every level rebuilt equal to ebf68ec plus its closing stage; SIGNOFF PASS at cxp_slice cxp_tracker and cxp_top; flat-sta clock-report scan-sim xcheck check-targets check-floorplan PASS (runs/signoff-e031d18.rst)
signoff-a4aae44,all,a4aae44,6_final,7.1,0.0,3.1,0,0,102219,,55.8,whole run make signoff RECORD=1 THREADS=7 from a clean clone with both revisions: 960 MHz rebuilt equal to e031d18; ECO rounds equal to the recorded ones; SIGNOFF PASS at all six configurations; own checks of both revisions PASS; hand-off of both written (runs/signoff-a4aae44.rst)
rebuild-environment,cxp_slice,5868836,4_cts,,,,,,,,,clock tree step from the release's 3_place.odb in nine settings: two layouts by environment variables alone (RECORD=1 against RECORX=1); one layout in four settings without optimize_mirroring after repair (runs/rebuild-environment.rst)
eco-stage-timing-trials,all,2fcc9bb,6_final,7.1,0.0,5.5,,0,,,,new closing stage and ECO rounds on the release 1.0 databases: top-close 3 delay cells (hold -6.2 to +5.5 ps FF); slice 36 swaps (+7.1 ps); tracker 4 swaps (+9.2 ps); top 1.0 GHz 51 swaps (+11.7 ps); sessions equal sign-off's slacks (runs/eco-stage-timing.rst)
top-cts-leaf-trial,cxp_top,5868836,6_final,15.8,,-5.2,,0,,,,clock tree step with leaf drivers placed at their registers and leaves ordered by arrival from the release's placement: TT clock pin slew 68.3 to 36.7 ps; shift hop hold -6.2 to -5.2 ps FF before closing
signoff-9f63224,all,9f63224,6_final,-20.6,-122.0,4.8,0,0,,,,two whole runs in two settings: every database equal; stopped at top-close on a setup miss of the AHB inputs at the east tap (runs/signoff-9f63224.rst)
signoff-83afaed,all,83afaed,6_final,8.1,0.0,4.8,0,0,,,,whole run make signoff RECORD=1 THREADS=7 and a second run in another setting: final DEF and netlist of every level equal; SIGNOFF PASS at slice tracker slice_1ghz tracker_1ghz; top FAIL on one gate-level reset run (pending); 1.0 GHz top stopped at its round; flat-sta hold -4.7 ps FF (pending) (runs/signoff-83afaed.rst)
restart-1ghz-top-78e8591,cxp_top,78e8591,6_final,8.2,0.0,4.8,0,0,10016,,,"1.0 GHz top ECO stage run again on the build of 83afaed with round 2 (6 cells sized); 1.25% touched; SLVT 3.04%; SIGNOFF FAIL 29 passed, failed gatesim reset from one random start (pending) (runs/signoff-83afaed.rst)"
signoff-47ad5f1,all,47ad5f1,6_final,8.5,0.0,12.5,0,0,103690,,,whole run make signoff RECORD=1 THREADS=7 and a second run in another setting: every digest file equal; closing stages time hold flat (98 delay cells at 960 MHz; flat hold +3.8 ps and +2.8 ps FF); SIGNOFF PASS at the four partitions; tops failed only on a stale pending row; release runs at all six after commit 4114b5b (runs/signoff-47ad5f1.rst)
signoff-4114b5b,all,4114b5b,6_final,8.5,0.0,12.5,0,0,103690,,,whole run make signoff RECORD=1 THREADS=7 from a clean clone: SIGNOFF PASS at all six configurations and every own check; final databases equal to the runs of 47ad5f1 (runs/signoff-47ad5f1.rst)
reset-sweep-v1.0.1,cxp_top,71bf659,6_final,,,,,,,,,"make reset-sweep on the testbench and RTL of release 1.0.1 and its final netlists, 1000 random starts and all ones: RTL 603 of 1001 starts failed (551 request unit credit checks, 39 evict buffer checks, 13 link not up); 960 MHz and 1.0 GHz 31 of 1001 each, all link not up (runs/reset-sweep.rst)"
signoff-968f624,all,968f624,6_final,8.5,0.0,12.5,0,0,103690,,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone, made twice (the first build lost before its tops' release runs ended): SIGNOFF PASS at all six configurations and every own check (31 steps) in both; reset sweep 2002 of 2002 runs on RTL and on both revisions' final netlists; synthesized netlists and final DEFs and netlists equal to release 1.0.1 (runs/reset-sweep.rst)"
cts-trials-recovery,cxp_top,54e58f2,4_cts,,,,,,,,,"clock step and shift session of the top on release 1.0.2's placement and partitions, port tap advance 25 to 70 ps, followers 0 to 3 cells deep, hold margins 8 to 17 ps, M5 or fitted clock model: 343 to 1853 hold and delay cells after the clock step (runs/recovery-1.1.rst section 2)"
validate-54e58f2,cxp_top,54e58f2,6_final,4.8,,-4.5,0,,9590,,,"top from placement to closed on release 1.0.2's partitions: 844 hold and delay cells closed, one closing pass of 9 cells, own power 5.150 mW; partial sign-off failed the clock check on 96 ps of clock slew at TT (three east registers on leaves up to 154 um) (runs/recovery-1.1.rst section 3)"
signoff-2972a17,all,2972a17,6_final,7.8,0.0,2.4,0,,103387,1380.6,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone: partitions' final DEFs and netlists of both revisions equal to release 1.0.2; top closed with 1,062 hold and delay cells after one Vt-swap pass, own power 5.079 mW; clock_report failed (tracker port registers +83.1 ps from the top's mean, window 52.1 ps) and flat setup at SS failed (-19.5 ps) from partition taps overshot by up to 53 ps (runs/recovery-1.1.rst section 4)"
validate-8b1086b,cxp_top,8b1086b,6_final,8.4,0.0,7.8,0,,9476,,,"top from placement to sign-off on release 1.0.2's partitions with the partition taps balanced within 4.4 ps: 618 hold and delay cells after the clock step, 760 after global route, 764 closed after two closing passes; own power 5.033 mW (runs/recovery-1.1.rst section 5)"
grt-trials-recovery,cxp_top,8b1086b,5_1_grt,,,,,,,,,"global-route step of the top on the clock step of 8b1086b: control 24+75 hold cells and AHB read data -33.6 ps at global route; setup margin in the data inputs' pass 24+103 cells, -27.7 ps; fitted clock model on the inner clock nets 16+50 cells, +11.3 ps; routed with the model, the closing stage met setup without a pass (+7.9 ps) and hold in one pass of 60 cells (runs/recovery-1.1.rst section 6)"
signoff-bab8c61,all,bab8c61,6_final,6.0,0.0,0.6,0,0,103035,1349.2,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone: SIGNOFF PASS at all six configurations; partitions' final DEFs and netlists equal to release 1.0.2; top closed with 744 hold and delay cells (one hold pass of 60), 9,459 own instances, own power 5.017 mW (960) and 5.230 mW (1 GHz); 1 GHz rounds touched 0.84%; own flat check failed in both revisions (flat setup at SS -9.8 and -4.9 ps); not released (runs/recovery-1.1.rst section 7)"
layout-bab8c61-second-setting,all,bab8c61,6_final,,,,,,,,,"make layout THREADS=7 from a second clone at another path with an empty HOME, another time zone and locale and extra environment variables: every final DEF and netlist of both revisions equal to the whole run of bab8c61 (runs/recovery-1.1.rst section 8)"
validate-5c64c3f,cxp_top,5c64c3f,6_final,20.3,0.0,1.2,0,,9462,,,"closing stage with flat sessions at SS on the routed top of the global-route trial with the clock model (equal to bab8c61's): 11 Vt swaps for flat setup, then 63 delay cells (3 at tracker input pins); flat setup at SS +3.0 ps, flat hold at FF +3.8 ps functional and +1.8 ps shift; 747 hold and delay cells (runs/recovery-1.1.rst section 9.3)"
signoff-5c64c3f,all,5c64c3f,6_final,,,,0,,,,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone, stopped after its 960 MHz own checks: partitions equal to release 1.0.2; 960 MHz top closed with 11 Vt swaps and 63 delay cells (747 hold and delay cells), flat check passed (setup at SS +3.0 ps, hold at FF +3.8 ps, +1.8 ps shift); 1.0 GHz closing stage failed 0.9 ps short of flat setup at two fill-slot clock gates, the swaps following another path than the flat miss's (runs/recovery-1.1.rst section 12)"
validate-bb558ae-1ghz,cxp_top,bb558ae,6_final,10.2,0.0,5.9,0,,,,,"closing stage of bb558ae on the first pass of the 1.0 GHz closing stage of the whole run of 5c64c3f, where it had stopped: two fill-slot clock gates and then 11 path cells to SLVT, then 9 delay cells on shift-mode scan enables for the flat hold target; met in three passes with flat setup at SS +1.2 ps and flat hold at FF +3.8 ps in both modes (runs/recovery-1.1.rst section 13.2)"
signoff-bb558ae,all,bb558ae,6_final,,,,0,,,,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone, stopped after its simulation checks: partitions equal to release 1.0.2; 960 MHz top closed in three passes (13 Vt swaps, 75 delay cells; 759 hold and delay cells) with flat setup at SS +2.2 ps and flat hold at FF +3.8 ps, 1.0 GHz in one pass of 37 swaps; scan-sim and xcheck failed for want of an SLVT clock gate model, added in ffb7128 (runs/recovery-1.1.rst section 14)"
signoff-ffb7128,all,ffb7128,6_final,20.3,0.0,4.8,0,0,103050,1350.3,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone: every final database equal to bb558ae's, partitions equal to release 1.0.2; closing stages met (960 MHz: 13 swaps, 75 delay cells, 759 hold and delay cells; 1.0 GHz: 37 swaps incl. four slot clock gates); every own check passed (hold-cell target pending); flat setup at SS +2.2 / +0.9 ps, flat hold at FF +3.8 ps both modes; its own sign-off runs: SIGNOFF PASS at five configurations, cxp_top_1ghz FAIL on frozen (runs/recovery-1.1.rst sections 15 and 15.4)"
layout-ffb7128-second-setting,all,ffb7128,6_final,,,,,,,,,"make layout THREADS=7 from a second clone at another path with an empty HOME, another time zone and locale and extra environment variables, at lower priority beside the whole run: all 31 digest sums equal to the whole run of ffb7128 (runs/recovery-1.1.rst section 15.2)"
release-ffb7128,all,ffb7128,6_final,20.3,0.0,4.8,0,0,,1350.3,,"signoff run --release at all six configurations on the build of the whole run of ffb7128: SIGNOFF PASS for the four partition configurations; both tops FAIL on record (run before runs/signoff.csv was renewed), the 1.0 GHz top also on frozen (four slot clock gates swapped to SLVT by its closing stage) and levels (the slice's own 1.0 GHz run not finished); release 1.1 not made (runs/recovery-1.1.rst section 15.3)"
validate-5977f72-1ghz,cxp_top,5977f72,6_final,10.3,0.0,5.7,0,,,,,"round 2 and closing stage of 5977f72 on round 1 of the 1.0 GHz top of the whole run of ffb7128, timed flat: 15 cells sized on the 15 flat setup miss paths (four to slot clock gates), closing stage met without a pass; flat setup at SS +2.5 ps, flat hold at FF +3.8 ps both modes; touched 0.95%, SLVT 2.91%; sign-off frozen PASS (runs/recovery-1.1.rst section 16.2)"
signoff-5977f72,all,5977f72,6_final,20.3,0.0,5.1,0,0,,1350.3,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone: 960 MHz databases and the partitions' equal to the whole run of ffb7128 (partitions equal to release 1.0.2); 1.0 GHz round 2 sized 15 cells and its closing stage met without a pass (touched 0.95%, SLVT 2.91%); every own check passed (hold-cell target pending at 759); flat setup at SS +2.2 / +2.5 ps, flat hold at FF +3.8 ps both modes; own sign-off runs SIGNOFF PASS at all six configurations; runs/signoff.csv renewed (runs/recovery-1.1.rst section 17)"
layout-5977f72-second-setting,all,5977f72,6_final,,,,,,,,,"make layout THREADS=7 from a second clone at another path with an empty HOME, another time zone and locale and extra environment variables, at lower priority beside the whole run: 30 of 31 digest sums equal, every final DEF and netlist of both revisions among them; the top's 5_1_grt.odb differs by 64 bytes that reach no instance, net, guide or routed database (runs/recovery-1.1.rst section 17.2)"
release-5977f72,all,5977f72,6_final,20.3,0.0,5.1,0,0,,1350.3,,"signoff run --release at all six configurations on the build of the whole run of 5977f72, the tops after the whole run renewed runs/signoff.csv: SIGNOFF PASS at all six (record, levels and, at 1.0 GHz, frozen passing); release 1.1 (runs/recovery-1.1.rst section 17.4)"
bench-link_reset-7bbc6ad,cxp_top,7bbc6ad,rtl,,,,,,,,,"new testbench run link_reset (joined to the reset run): on the RTL before the change (link state of 0e595b8) each pattern with lnk_link_up low from R-1 to R+2 fails with lnk_proxy_up not raised 297 cycles after reset, the R+3 and R-3..R-2 patterns pass; after the change make bench passes 12 of 12 (runs/link-bringup-1.2.rst section 3)"
signoff-7bbc6ad,all,7bbc6ad,6_final,-0.6,-0.6,3.4,0,0,,,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone: slice equal to release 1.1 in both revisions; 960 MHz closing stage met in two passes (11 Vt swaps, 16 delay cells), flat setup at SS +0.1 ps, flat hold at FF +3.3 ps; 1.0 GHz top touched 1.42%; own checks passed as far as run; cxp_tracker FAIL on slack alone (rst to u_tx_queue.u_out_gate.u_icg/ENA -0.6 ps at SS, +3.4 ps at the flow's global route), the slices and cxp_tracker_1ghz PASS; stopped before the tops' runs (runs/link-bringup-1.2.rst section 4)"
signoff-6c423c1,all,6c423c1,6_final,16.6,0.0,4.2,0,0,,1341.5,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone of 6c423c1; the tracker's 1.0 GHz round 1 stopped on an empty swap list, and the run was made again in the same build at 9121ea7 (flows up to date, closing stage repeated to the same database); slice equal to release 1.1; tracker setup +21.2 / +6.6 ps; 960 MHz closing stage 13 Vt swaps and 11 delay cells, 1.0 GHz closing stage 6 Vt swaps; flat setup at SS +0.1 / +0.3 ps, flat hold at FF +3.7 / +3.8 ps; 751 hold and delay cells (pending); every own check passed; own sign-off runs SIGNOFF PASS at all six; runs/signoff.csv renewed (runs/link-bringup-1.2.rst section 5)"
layout-9121ea7-clean-clone,all,9121ea7,6_final,,,,,,,,,"make layout THREADS=7 from a second clean clone of 9121ea7 at another path, niced beside the resumed run: 30 of 31 digest sums equal to the resumed run's, every final DEF and netlist of both revisions among them; the top's 5_1_grt.odb differs as in release 1.1 (runs/link-bringup-1.2.rst section 5.5)"
release-9121ea7,all,9121ea7,6_final,16.6,0.0,4.2,0,0,,1341.5,,"signoff run --release at all six configurations on the build of the whole run of 6c423c1 finished at 9121ea7, in its clone at 9121ea7: SIGNOFF PASS at all six (record, levels and, at 1.0 GHz, frozen passing); release 1.2 (runs/link-bringup-1.2.rst section 5.4)"
layout-015c17f-via-ends,all,015c17f,6_final,,,,,,,,,"make layout THREADS=7 from a clean clone of 015c17f, stopped after the top's closing stage: slice, tracker and closed top DEF and netlist equal to release 1.2's; scripts/via_enclosure.py on the closed top GDS: 2 V5 cuts short of V5.M5.EN.1 at the north ends of the 24 nm M5 straps (211.020 and 211.068 um), nothing else; signoff --only drc --seed 7 flagged the same two (runs/top-via-ends.rst section 3.1)"
layout-90a6156,all,90a6156,6_final,16.6,0.0,4.2,0,0,,1341.5,,"make layout THREADS=7 in the build of 015c17f checked out at 90a6156 (partitions up to date): the top's grid step carried the two M5 straps on by 11 nm; every final DEF and netlist of both revisions equal to release 1.2's but the two top DEFs, the closed top's differing in the two strap lines alone; make via-enclosure passed on every level of both revisions; partitions' own sign-off runs SIGNOFF PASS at all four; the 960 MHz top's run (before the partitions') failed levels alone, levels passed on its own later, power and IR estimates; the 1.0 GHz top's run stopped in drc (runs/top-via-ends.rst sections 3.2 and 3.3)"
signoff-e345b73,all,e345b73,6_final,16.6,0.0,4.2,0,0,,1341.5,,"whole run make signoff RECORD=1 THREADS=7 from a clean clone of e345b73, one commit end to end (09:43 to 16:35 UTC, exit 0): every final DEF and netlist of both revisions equal to the layout of 90a6156 (release 1.2's but the two top DEFs, mended at the two strap ends); closing stage and 1.0 GHz rounds as release 1.2's; make via-enclosure passed at every level of both revisions (top 11,285,508 / 11,285,817 cuts); every own check passed; own sign-off runs SIGNOFF PASS at all six, partitions before tops (lock not applicable in that clone); runs/signoff.csv unchanged (runs/top-via-ends.rst section 4.1)"
drc-seed7-e345b73,cxp_top,e345b73,6_final,,,,,0,,,,"signoff run --only drc --seed 7 on the final GDS of both tops of the whole run of e345b73: drc PASS (3 of 3) at cxp_top and cxp_top_1ghz, where the same draw failed rule/V5.M5.EN.1 at two cuts on release 1.2's top (runs/top-via-ends.rst section 4.2)"
release-e345b73,all,e345b73,6_final,16.6,0.0,4.2,0,0,,1341.5,,"signoff run --release at all six configurations on the build of the whole run of e345b73, from a second clean clone of e345b73 beside the lock: SIGNOFF PASS at all six (lock, record, levels and, at 1.0 GHz, frozen passing); the partitions' four ran beside the run once their databases were final, the tops' beside the tops' own runs; release 1.2.1 (runs/top-via-ends.rst section 4.3)"
