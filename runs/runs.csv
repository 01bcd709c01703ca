run,records,stage,taps,logic_cells,sdc,clk_wns_ps,clk_tns_ps,hclk_wns_ps,hclk_tns_ps,hold_ps,overflow,drc,placed_area_um2,floorplan_utilization_pct,change
1,01_floorplan.rst 03_test_mode_reset.rst,place,24,40071,flow,-76.7,-1879.8,280.0,0.0,-,-,-,-,46.0,first full run
2,03_test_mode_reset.rst,place,24,39991,flow,-12.8,-12.8,179.5,0.0,-,-,-,-,46.0,flow SDC: test-mode reset paths get ten cycles
3,,place,24,39991,func,-12.8,-12.8,696.8,0.0,-,-,-,-,46.0,placed timing also reported in func mode
4,,place,24,-,func,-24.0,-30.4,695.6,0.0,-,-,-,-,45.9,trial: global placement density 0.55 against -15.6 and -38.2 at 0.60
5,04_swap_exceptions.rst,place,24,40519,func,-54.4,-155.0,735.5,0.0,-,-,-,8853,46.0,crossing exceptions read again after the scan swap
6,05_synthesis_derate.rst,place,24,40682,func,5.4,0.0,738.5,0.0,-,-,-,8854,46.0,synthesis late derate 1.10
7,02_grid_straps.rst,floorplan,24,40682,-,-,-,-,-,-,-,-,-,46.0,trial grids: M8 straps over the rows and an M8 ring 0.5 um out
8,06_taps_sweep.rst,synth,16 24 28 30 32,29752 40682 46279 48623 51215,-,-,-,-,-,-,-,-,-,-,cell count per TAPS
9,,place,24,40682,func,5.4,0.0,738.5,0.0,-,-,-,8854,46.0,clean rebuild with the supply check; floorplan check and early sign-off pass
10,07_taps32_lvt.rst,place,32,51215,func,-119.7,-254.9,732.4,0.0,-,-,-,-,46.0,TAPS 32 with the RVT-led threshold mix of run 9
11,07_taps32_lvt.rst,place,32,51316,func,-21.3,-42.0,707.8,0.0,-,-,-,-,46.0,synthesis on LVT and SLVT only; the placer still moved adders to RVT
12,07_taps32_lvt.rst,place,32,51316,func,60.8,0.0,822.3,0.0,-,-,-,10709,46.0,RVT barred in layout too
13,09_clock_tree.rst,cts,32,51316,func,32.1,0.0,804.0,0.0,20.0,-,-,-,46.0,first tree: M5 clock-wire estimate and BUFx12 LVT with a 50 ps skew bound and SRAM clock pins on the nearest leaf
14,09_clock_tree.rst,cts,32,51316,func,46.3,0.0,803.9,0.0,20.0,-,-,-,46.0,SRAM clock pins on buffers of their own and four root buffers (mean arrival 340 ps at SS)
15,09_clock_tree.rst 10_global_route.rst,final,32,51316,func,72.6,0.0,810.1,0.0,15.9,29,0,11216,46.0,root delay aimed at 315 ps and the first route to GDS with M8 straps drawn after the grid
16,10_global_route.rst,grt,32,51316,func,44.9,0.0,816.1,0.0,18.1,184,-,11156,46.0,trial: placement density 0.52 against 0.60 at global route
17,08_grid_m8_straps.rst,final,32,51316,func,59.1,0.0,811.6,0.0,16.4,25,0,11207,46.0,macro supply stacks with seven cuts a layer against two
18,08_grid_m8_straps.rst,final,32,51316,func,61.2,0.0,813.0,0.0,16.4,30,0,11207,46.0,trial: M5 straps across the bulk-delay files
19,08_grid_m8_straps.rst 11_first_signoff.rst,final,32,51316,func,76.7,0.0,810.4,0.0,13.2,21,0,11207,46.0,six cuts a layer and five V5 cuts in the macro stacks (first full sign-off)
20,11_first_signoff.rst,signoff,32,51312,func,88.4,0.0,-,0.0,16.1,-,0,11125,46.0,layout of run 19 signed off again with ahb_trans[0] listed as unread: SIGNOFF PASS
21,13_review_cases.rst,final,32,51331,func,61.1,0.0,837.4,0.0,16.0,45,0,11157,46.0,hresetn fall through a synchronizer and swap requests only with LOADED (RTL of commit 3e5fc60)
22,13_review_cases.rst,signoff,32,51327,func,83.9,0.0,-,0.0,12.0,-,0,11075,46.0,whole make signoff from a clean checkout of commit 715ba6a: SIGNOFF PASS
23,14_release.rst,final,32,51327,func,65.9,0.0,829.0,0.0,14.4,-,0,-,46.0,clock root from an ideal edge at the clk pin: 4 BUFx12 for a 340 ps estimate; 329.3 ps routed (late arrival)
24,14_release.rst,final,32,51327,func,99.4,0.0,837.0,0.0,13.6,54,0,11147,46.0,root aimed at 333 ps with a BUFx2 on the pin; 320.3 ps routed with each sink midway
25,14_release.rst,final,32,51327,func,65.9,0.0,829.0,0.0,14.4,47,0,11152,46.0,root aimed at 338 ps (4 BUFx12); insertion 322.6 ps at SS; views with clock tree arcs; hand-off SDC; abutment check
26,14_release.rst,signoff,32,51327,func,77.8,0.0,-,0.0,13.2,-,0,11152,46.0,whole sign-off of run 25 with --record: SIGNOFF PASS; runs/signoff.csv renewed
27,14_release.rst,signoff,32,51327,func,77.8,0.0,-,0.0,13.2,-,0,11152,46.0,make signoff in a clean checkout of release commit 1c68ba7: --release SIGNOFF PASS and every own check; release 1.0
28,15_release_1_1.rst,eco,32,-,flow,-239.8,-,-,-,-21.6,-,-,-,46.0,ECO first patch: one clip_hit register behind a 32-input compare and OR; slack after the patch route
29,15_release_1_1.rst,eco,32,-,func,-4.8,-7.7,766.7,0.0,12.8,-,0,-,46.0,one clip flag a slot; cfg_shift's new comparator load slows the release's sample paths
30,15_release_1_1.rst,eco,32,-,-,-,-,-,-,-,1457,1465,-,46.0,isolation buffer on every boundary net: detailed route stopped at 1465 violations; extraction refused
31,15_release_1_1.rst,eco,32,-,flow,-56.0,-,-,-,-0.1,-,0,-,46.0,isolation where a net gets four or more new loads; slack before repair; final step stopped at the exceptions list
32,15_release_1_1.rst,eco,32,-,func,15.7,0.0,766.2,0.0,12.7,-,0,-,46.0,SRAM clock buffers on a branch of their own; new names without escaped brackets
33,15_release_1_1.rst,eco,32,-,func,1.7,0.0,765.1,0.0,12.7,-,0,-,46.0,escaped names; repair aimed at zero
34,15_release_1_1.rst,eco,32,-,func,39.0,0.0,765.1,0.0,12.7,-,0,-,46.0,repair aims 40 ps past zero; start cells that repair shifted go back; release 1.1 layout
35,15_release_1_1.rst,signoff,32,52194,func,68.8,0.0,-,0.0,12.7,-,0,11338,46.0,whole sign-off of run 34 with --record: SIGNOFF PASS; power averaged over the clip count's saturated stream too (39.5 mW)
36,15_release_1_1.rst,signoff,32,52194,func,68.8,0.0,-,0.0,12.7,-,0,11338,46.0,power on the sustained stream (62.0 mW); whole sign-off with --record: SIGNOFF PASS; runs/signoff.csv renewed
37,15_release_1_1.rst,signoff,32,52194,func,68.8,0.0,-,0.0,12.7,-,0,11338,46.0,make signoff in a clean checkout of release commit b95a9ad: start DEF identical to release 1.0; --release SIGNOFF PASS (frozen included) and every own check; release 1.1
38,16_release_1_2.rst,metal-eco,32,-,-,-,-,-,-,-,-,-,-,46.0,scratch copy with other nets special; routing layers M2-M3: both existing nets rerouted in full; M4 M5 V3 V4 changed
39,16_release_1_2.rst,metal-eco,32,-,-,-,-,-,-,-,-,-,-,46.0,no routing layer limit: old wire kept but new wire on M4 to M8
40,16_release_1_2.rst,metal-eco,32,-,-,-,-,-,-,-,-,-,-,46.0,M4-M7 at zero global-route capacity: new wire still on M4 to M6
41,16_release_1_2.rst,metal-eco,32,-,-,-,-,-,-,-,-,6,-,46.0,kept wire above M3 as special wiring of the same net: not taken as joined; old M4 wire left floating
42,16_release_1_2.rst,metal-eco,32,-,-,-,-,-,-,-,-,-,-,46.0,block pin with a shape on each kept landing: DRT-0302 stops the router
43,16_release_1_2.rst,metal-eco,32,-,-,-,-,-,-,-,-,0,-,46.0,stand-in cell pin on the landings: kept M2/M3 wire rerouted; 5.6 um ring; one bare M3 landing
44,16_release_1_2.rst,metal-eco,32,-,-,-,-,-,-,-,-,59,-,46.0,all kept wire special with a stand-in pin over it; reached pins off the scratch nets; scratch markers only
45,16_release_1_2.rst,metal-eco,32,-,-,-,-,-,-,-,-,-,-,46.0,reached pins left on the special nets: routed again (105 new elements on the tie net)
46,16_release_1_2.rst,metal-eco,32,-,-,-,-,-,-,-,-,3,-,46.0,only nets that gain pins routed: 3 dead ends in the patched layout
47,16_release_1_2.rst,final,32,52194,func,39.0,0.0,765.1,0.0,12.7,-,1,-,46.0,cuts pruned to the nearest joint: 1 dead end; only M1 V1 M2 V2 M3 change; release 1.2 layout
48,16_release_1_2.rst,signoff,32,52194,func,-,-,-,-,-,-,0,-,46.0,frozen equiv rtl routing drc alone on run 47: all pass; DRC windows hold none of the fix's shapes
49,16_release_1_2.rst,signoff,32,52194,func,-,-,-,-,-,-,-,-,46.0,power and IR on the sustained stream 1312-5245 ns: release 1.1 and 1.2 both 71.26 mW; drop 1.43/2.49%
50,16_release_1_2.rst,signoff,32,52194,func,68.8,0.0,-,0.0,12.7,-,0,11338,46.0,whole sign-off with --record: SIGNOFF PASS; frozen 0 added/removed/resized/moved and 5 nets; runs/signoff.csv renewed
51,16_release_1_2.rst,signoff,32,52194,func,68.8,0.0,-,0.0,12.7,-,0,11338,46.0,make signoff in a clean checkout of release commit 0f480b3: all three releases rebuilt equal; --release SIGNOFF PASS (frozen equiv rtl record) and every own check; release 1.2
52,17_grade_baseline.rst,place,32,52534,flow,-38.0,-586.8,-558.6,-73475.9,-,-,-,-,46.5,1.2 GHz grade first trial: scan_en and test_mode into hclk logic budgeted against clk meet an hclk edge 1 ps later; the grade's flow SDC times them against hclk
53,17_grade_baseline.rst,groute,32,52160,func,-366.3,-295782.6,766.4,0.0,18.4,0,-,-,46.5,1.2 GHz grade baseline at the release settings: data path met (sample ports +12.8); rst_n through the merged reset bypass fails on 1828 endpoints
54,18_grade_trials.rst,groute,32,52160,func,-412.7,-321207.4,766.3,0.0,2.9,0,-,-,46.5,sample register gates two buffers up the tree: sample ports +40.7 and cfg_shift to sample registers +10.3 (G1)
55,18_grade_trials.rst,groute,32,52160,func,-274.4,-124328.0,791.1,0.0,-1.9,0,-,-,46.5,repair with SLVT and a 40 ps setup margin: every data-path class +37.7 or more; SLVT 10.21%
56,18_grade_trials.rst,groute,32,52160,func,-274.6,-130271.3,794.4,0.0,-8.5,0,-,-,46.5,M5 and M6 VSS straps over the bulk-delay files; timing within 10 ps; SLVT 9.63%
57,18_grade_trials.rst,synth,32,52356,flow,-78.1,-,-,-,-,-,-,-,-,synthesis with reset_n kept whole: the bypass is again one OA222 with its consensus term; closes nothing
58,18_grade_trials.rst,signoff,32,52194,func,-,-,-,-,-,-,-,-,46.0,power and drop on the release 1.2 layout at 0.833 ns with the grade's macro power: 85.49 mW; 1.72/2.99%
59,18_grade_trials.rst,signoff,32,52194,func,-,-,-,-,-,-,-,-,46.0,as 58 with 1 uW for each macro: 1.35/2.35%; the counted macro power gives 4.5 mV of the VSS drop
60,18_grade_trials.rst,signoff,32,52194,func,-,-,-,-,-,-,-,-,46.0,as 58 with the supply wiring of run 56 copied in: VSS 0.99% (file 6.4 mV); VDD 1.72%
61,19_grade_closure.rst,groute,32,52213,func,50.6,0.0,763.7,0.0,8.6,120 edges,-,-,46.67,1.2 GHz grade: reset bypass in kept cells (rst_n class leaves); chains restitched after the early branch
62,19_grade_closure.rst,final,32,52213,flow,0.8,0.0,767.1,0.0,17.0,145 edges,0,-,46.67,grade routed in detail after the grid via fix; repair after routing with 20 ps of hold margin: 1280 hold buffers
63,19_grade_closure.rst,signoff,32,52213,func,56.7,0.0,-,-,14.0,-,12,-,46.67,repair with 8 ps of hold margin; first whole sign-off: drc fails (V6 and M7 at the file straps); clock sinks 288.9 to 355.3 ps
64,19_grade_closure.rst,final,32,-,func,44.8,0.0,698.9,0.0,7.5,-,0,-,46.61,synthesis at derate 1.05; smp_valid and SRAM branches moved; Vt recovery; cut pitch of the file straps; sample registers at 282.1 ps
65,19_grade_closure.rst,final,32,-,func,38.7,0.0,707.6,0.0,16.1,-,0,-,46.57,synthesis for area; sample gates one buffer up; tap stores at 293.4 ps; 13876 RVT cells from the floorplan's repair
66,19_grade_closure.rst,final,32,52229,func,34.3,0.0,782.4,0.0,6.3,-,0,-,46.44,dont-use list at the floorplan and no floorplan repair; SRAMs one level up; every own check passes
67,19_grade_closure.rst,signoff,32,52229,func,56.4,0.0,-,-,5.0,-,0,-,46.44,whole sign-off of run 66 with --record: SIGNOFF PASS; 87.50 mW; drop 1.72/1.06%
68,19_grade_closure.rst,signoff,32,52229,func,56.4,0.0,-,-,5.0,-,0,-,46.44,make signoff in a clean checkout of release commit 975b9b5: both finals rebuilt; --release SIGNOFF PASS for txps_1200 (29 with record) and txps (30); every own check and view check; 73 min
69,19_grade_closure.rst,final,32,52194,-,-,-,-,-,-,-,-,-,46.0,make final in a clean checkout of release 1.2 commit 0f480b3: start; 1.1 and 1.2 final DEF; netlist; SPEF and chains equal to run 68 (975b9b5); GDS equal but for header dates
70,20_power_recovery.rst,signoff,32,52229,func,56.4,0.0,-,-,5.0,-,0,-,46.44,release 1.3 rebuilt from 975b9b5 on this machine; whole sign-off SIGNOFF PASS (record 19 of 19); per-instance power split by group; 87.50 mW
71,20_power_recovery.rst,power,32,52229,-,-,-,-,-,-,-,-,-,46.44,power probe on release 1.3: 87.59 / 87.52 / 87.73 mW at delay 0 / 16 / 64; drop 1.72 / 1.07%
72,20_power_recovery.rst,final,32,52244,func,30.0,0.0,719.5,0.0,-5.5,-,-,-,-,gated memories with gate and buffer beside the memory: trunk stubs made registers 6.3 ps later; sample-port hold -5.5 ps at FF; 108 sinks over 350 ps
73,20_power_recovery.rst,cts,32,52244,func,23.7,0.0,-,-,9.4,-,-,-,-,gate beside the feed net's driver: memory pins 391 to 419 ps estimated
74,20_power_recovery.rst,final,32,52244,func,38.5,0.0,722.2,0.0,10.9,-,0,-,-,tap buffer branches and BUFx12 tree; sign-off power at delay 0 67.64 mW
75,20_power_recovery.rst,final,32,52244,func,31.0,0.0,721.2,0.0,15.3,-,0,-,-,tree of BUFx8: clock 5.58 mW; 66.49 mW; skew 26.8 ps; earliest sink 299.3 ps
76,20_power_recovery.rst,final,32,52244,func,31.1,0.0,725.6,0.0,16.7,-,0,-,-,tree of BUFx4 to BUFx12: clock 5.38 mW; 66.58 mW; skew 39 ps; memory pin 355.6 ps
77,20_power_recovery.rst,final,32,52244,func,15.3,0.0,721.7,0.0,16.6,-,0,-,-,setup margin 25 ps after the tree with run 76's tree; memory pins from 288.8 ps
78,20_power_recovery.rst,cts,32,52244,func,9.8,0.0,716.3,0.0,0.9,-,-,-,-,timing-driven placement off: 13307 repair buffers after the tree; stopped
79,20_power_recovery.rst,final,32,52244,func,26.0,0.0,723.4,0.0,12.9,-,0,-,-,run 76 with memory branches sized after routing: mean 339.6 ps; skew 54.3 ps; registers to 355.0 ps
80,20_power_recovery.rst,final,32,52244,func,36.1,0.0,719.1,0.0,16.4,-,0,-,-,tree of BUFx8 with root aim 350 ps; every clk sink 317.1 to 344.0 ps; sign-off +56.0 / +17.3 ps; 66.47 mW
81,20_power_recovery.rst,final,32,52244,func,-,-,-,-,14.8,-,0,-,-,run 80 with the threshold recovery restored; SLVT 6452 to 6190
82,20_power_recovery.rst,final,32,52244,func,-,-,-,-,-,-,0,-,-,hold margin 12 ps after the tree and BUFx8 tree roots: 66.43 mW; hold buffers 0.70 mW; 770 clock cells 6.12 mW
83,20_power_recovery.rst,place,32,52244,-,-,-,-,-,-,-,-,-,-,placement keeps only its late repair pass: 6558 repair buffers against 5454; stopped
84,20_power_recovery.rst,final,32,52244,func,33.9,0.0,722.0,0.0,11.6,-,0,-,-,run 80 with hold margin 12 ps after the tree: 66.15 mW; probe 66.18 / 72.63 / 79.34 mW; sign-off +52.3 / +12.6 ps
85,20_power_recovery.rst,cts,32,52244,-,-,-,-,-,-,-,-,-,-,RTL clock gates held at ICGx1: 773 clock buffers against 525; stopped
86,20_power_recovery.rst,final,32,52244,func,35.3,0.0,717.7,0.0,12.3,-,0,-,-,run 84 with setup margin 25 ps after the tree: probe 79.22 mW at delay 64; sign-off +44.7 / +10.7 ps
87,20_power_recovery.rst,final,32,52244,func,28.5,0.0,717.5,0.0,13.6,-,0,-,46.49,run 86 with recovery margin 15 ps and hold margin 14 ps after routing: probe 79.24 mW at delay 64; sign-off +44.3 / +12.7 ps
88,20_power_recovery.rst,final,32,52244,func,28.5,0.0,717.5,0.0,13.6,-,0,-,46.49,make GRADE=1200 final from the committed settings: DEF and netlist equal to run 87; every own check and view check passes
89,20_power_recovery.rst,signoff,32,52240,func,44.3,0.0,-,-,12.7,-,0,-,46.49,whole sign-off of run 88 with --record: SIGNOFF PASS (28 passed); 66.05 mW; drop 0.63 / 0.64%
90,20_power_recovery.rst,signoff,32,52240,func,44.3,0.0,-,-,12.7,-,0,-,46.49,make signoff in a clean checkout of release commit acae641: both finals rebuilt equal to runs 88 and 51; --release SIGNOFF PASS for txps_1200 (29 with record) and txps (30); every own check; gating check; probe 79.24 mW at delay 64; 75 min
91,20_power_recovery.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 4f56fee: 16 of 16 in 21 min; build folder at most 9.8 GB (5.8 GB when the start layout was written)
92,20_power_recovery.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on 4bf0253 (results folders and simulator images dropped): 16 of 16 in 22 min; at most 4.6 GB
93,20_power_recovery.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on 1be734c (ECO intermediates dropped; gating sweep): 16 of 16 in 21 min; at most 4.0 GB; 1.0 GHz start/1.1/final DEF equal to run 95's
94,20_power_recovery.rst,final,32,52244,func,28.5,0.0,717.5,0.0,13.6,-,0,-,46.49,make GRADE=1200 final on 1be734c: DEF netlist SPEF equal to run 95's; probe at delay 64 79.240 mW; drop 1.721 / 1.065%
95,20_power_recovery.rst,final,32,52244,func,28.5,0.0,717.5,0.0,13.6,-,0,-,46.49,make GRADE=1200 final and make final in a clean checkout of release commit acae641: reference of runs 93 and 94
96,21_release_1_5.rst,final,32,52332,func,39.0,0.0,765.1,0.0,12.7,-,0,-,-,make final and make GRADE=1200 final from 88e6797 on this host: release 1.2 through its chain and release 1.4 (flow view +28.5 / +13.6 ps)
97,21_release_1_5.rst,final,32,52332,func,39.0,0.0,765.1,0.0,12.7,-,0,-,-,make final in a fresh checkout of 88e6797: start / release 1.1 / final DEF and final netlist and SPEF equal to run 96's
98,21_release_1_5.rst,signoff,32,52332,func,68.8,0.0,-,-,12.7,-,0,-,-,whole sign-off of release 1.2 (88e6797): SIGNOFF PASS 29 passed; 71.259 mW; drop 1.43 / 2.49%; split by group with the ECO cells
99,21_release_1_5.rst,probe,32,-,-,-,-,-,-,-,-,-,-,-,power probe of release 1.2 at 1.0 ns: 71.313 / 71.248 / 71.460 mW at delays 0 / 16 / 64; drop at delay 64 1.44 / 2.50%
100,21_release_1_5.rst,final,32,-,func,83.0,0.0,735.8,0.0,14.2,-,0,-,46.37,release 1.5 first layout: grade's flow at 1.0 ns with release 1.2's flow SDC; 43 hclk endpoints asked for 8.7 ns of hold in the flow; sinks 315.2 to 343.7 ps; 53.52 mW at delay 0
101,21_release_1_5.rst,final,32,52428,func,79.8,0.0,770.7,0.0,14.2,-,0,-,46.43,flow SDC txps_flow_1000.sdc (test controls into hclk timed against hclk): hold repaired in full; sinks 317.1 to 347.2 ps; 54.08 mW at delay 0
102,21_release_1_5.rst,final,32,52428,func,79.7,0.0,769.2,0.0,12.4,-,0,-,46.43,clock root aimed at 340 ps: sinks 305.8 to 338.4 ps; memory pins 316.8 to 321.4 ps
103,21_release_1_5.rst,final,32,52428,func,86.8,0.0,769.7,0.0,13.0,-,0,-,46.43,clock root aimed at 343 ps: sinks 313.8 to 346.0 ps; not taken
104,21_release_1_5.rst,final,32,52428,func,79.7,0.0,769.2,0.0,12.4,-,0,-,46.43,make final in build/txps: DEF netlist SPEF equal to run 102; own checks and bad cases pass; views and their checks pass; LEF equal to release 1.2's
105,21_release_1_5.rst,signoff,32,52428,func,90.5,0.0,-,-,11.9,-,0,-,46.43,make record on run 104: SIGNOFF PASS (28 passed); 54.27 mW; drop 0.68 / 0.41%; figures written to runs/signoff.csv
106,21_release_1_5.rst,probe,32,-,-,-,-,-,-,-,-,-,-,-,power probe of release 1.5 at 1.0 ns: 65.23 mW at delay 64 (8.7% below release 1.2's 71.46); drop 1.44 / 0.89%
107,21_release_1_5.rst,final,32,52244,func,28.5,0.0,717.5,0.0,13.6,-,0,-,46.49,make GRADE=1200 final on the release 1.5 flow commit: DEF netlist SPEF equal to release 1.4's hashes (check-grade-release)
108,21_release_1_5.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 217c82c with an empty HOME: 17 of 17 in 7.5 min; build folder 2.7 GB at the end; 1.0 GHz final DEF equal to run 104's
109,21_release_1_5.rst,signoff,32,52428,func,90.5,0.0,-,-,11.9,-,0,-,46.43,make signoff in a clean checkout of release commit a535e0f on a new host: grade equal to release 1.4's hashes; --release SIGNOFF PASS for txps and txps_1200 (29 each with record); every level check; probes 65.234 and 79.240 mW at delay 64; 82 min; txps final hashed in release/txps_1_5.sha256
110,21_release_1_5.rst,probe,32,-,-,-,-,-,-,-,-,-,-,-,power probe of release 1.3 (rebuilt from 975b9b5) at 0.833 ns and delay 16: 87.52 mW
111,21_release_1_5.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 72e6f89 with an empty HOME: 19 of 19 in 8.1 min; build folder 2.7 GB; 1.0 GHz final DEF netlist SPEF equal to release/txps_1_5.sha256
112,22_release_1_6.rst,final,32,52534,func,82.6,0.0,810.7,0.0,14.9,-,0,-,46.40,make final on d285bb8 (mended crossing): sinks 307.8 to 332.4 ps; own checks pass; probes 54.24 / 59.60 / 65.18 mW at delays 0 / 16 / 64; sign-off slack +92.2 / +14.6 ps
112,22_release_1_6.rst,final,32,52401,func,39.0,0.0,790.1,0.0,10.9,-,0,-,46.43,make GRADE=1200 final on d285bb8: 59 clk sinks past 350 ps (354.9 at the west end); probes 67.71 / 74.15 / 80.86 mW; sign-off slack +54.0 / +14.4 ps
113,22_release_1_6.rst,bench,32,-,-,-,-,-,-,-,-,-,-,-,bench with the restored reset rule and the short-reset test: fails on a3a9246 (reset_clk 1047 errors and reset_edges 1); passes on the mended RTL; coverage 100%; mutants 29/30 and 18/20
114,22_release_1_6.rst,final,32,52401,func,38.9,0.0,789.8,0.0,10.9,-,0,-,46.43,grade: six late gates fed two buffers up after repair: 63 sinks past 350 ps (358.5)
115,22_release_1_6.rst,final,32,52401,func,40.4,0.0,789.8,0.0,14.5,-,0,-,46.43,grade: late branch sized once (three buffers to BUFx16f): 11 sinks past 350 ps (350.9)
116,22_release_1_6.rst,final,32,52401,-,-,-,-,-,-,-,-,-,46.43,grade: three passes that also sized a level-2 buffer: mean fell and 1364 registers came late; setup +12.0 ps on the repair's timer; not checked further
117,22_release_1_6.rst,final,32,52401,func,36.6,0.0,789.7,0.0,12.6,-,0,-,46.43,grade: two passes by branch below level 3 (CLOCK_LATE_SINK_PS 9): every sink 315.4 to 348.4 ps; skew 32.9 ps; SLVT 10.65%
118,22_release_1_6.rst,signoff,32,52534,func,92.2,0.0,-,-,14.6,-,0,-,46.40,make record on run 112 (txps): SIGNOFF PASS (28 passed); 54.26 mW; drop 0.66 %; figures written to runs/signoff.csv
119,22_release_1_6.rst,signoff,32,52401,func,54.0,0.0,-,-,14.4,-,0,-,46.43,make GRADE=1200 record on run 117: SIGNOFF PASS (28 passed); 67.94 mW; drop 0.73 / 0.58 %; figures written to runs/signoff.csv
120,22_release_1_6.rst,signoff,32,52534,func,92.2,0.0,-,-,14.6,-,0,-,46.40,make signoff in a clean clone of 8b7856f on a new host (57 min): both finals equal to release 1.6's hashes; --release SIGNOFF PASS for txps (29 passed; record 19 of 19); every level check and bad case; probe 65.180 mW at delay 64; drop 1.44 / 0.89 %
120,22_release_1_6.rst,signoff,32,52401,func,54.0,0.0,-,-,14.4,-,0,-,46.43,the same run for txps_1200: --release SIGNOFF PASS (29 passed; record 19 of 19); every level check and bad case; chain at 1000 and 833 ps; probe 81.125 mW at delay 64; drop 1.72 / 1.07 %
121,22_release_1_6.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 8b7856f with an empty HOME: 19 of 19 in 5.5 min; build folder 2.7 GB; 1.0 GHz final DEF netlist SPEF equal to release/txps_1_6.sha256
122,22_release_1_6.rst,probe,32,-,-,-,-,-,-,-,-,-,-,-,power probes of release 1.6 at delays 0 / 16: txps 54.235 / 59.596 mW; txps_1200 67.960 / 74.403 mW; drop at delay 16 1.44 / 0.89 % and 1.72 / 1.07 %
123,22_release_1_6.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 8d183ed with an empty HOME on a third host: 19 of 19 in 5.5 min; 1.0 GHz final equal to release/txps_1_6.sha256; make final of both levels equal to both hashes
124,22_release_1_6.rst,bench,32,-,-,-,-,-,-,-,-,-,-,-,bench parts hclk_stop (passes at both periods and seeds 1 to 4; catches ready without reset seen and reset seen never cleared) and stop_before_ready (fails: 6 of 144 rounds act after ERROR and 4 / 3 answer OKAY at 1.0 / 0.833 ns); design bench gatesim pass at both levels
125,22_release_1_6.rst,signoff,32,52534,func,92.2,0.0,-,-,14.6,-,0,-,46.40,make signoff in a clean clone of f2b8479 with the new bench (57 min): finals equal to release 1.6's hashes; --release SIGNOFF PASS for txps (29 passed; record 19 of 19); every level check; probe 65.180 mW at delay 64
125,22_release_1_6.rst,signoff,32,52401,func,54.0,0.0,-,-,14.4,-,0,-,46.43,the same run for txps_1200: --release SIGNOFF PASS (29 passed; record 19 of 19); mutants control 19 of 20; every level check; probe 81.125 mW at delay 64
126,22_release_1_6.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of ebd60a9 with an empty HOME: 19 of 19 in 5.9 min with the new bench; 1.0 GHz final equal to release/txps_1_6.sha256
127,23_release_1_7.rst,bench,32,-,-,-,-,-,-,-,-,-,-,-,reset query on ce454c0: stop_before_ready 144 rounds none act at 1.0 and 0.833 ns; design and bench 16 of 16 at both levels; hand mutants: 5 caught and 5 pass (terms with no effect without delays)
127,23_release_1_7.rst,final,32,52447,func,88.3,0.0,811.5,0.0,15.1,-,0,-,46.38,make final on ce454c0: sinks 321.4 to 346.9 ps; own checks pass
127,23_release_1_7.rst,final,32,52547,func,23.7,0.0,771.9,0.0,14.7,-,0,-,46.48,make GRADE=1200 final on ce454c0 with the flow of release 1.6: root 349.4 ps estimated; 1082 sinks past 350 ps (361.6); mean 345.6 ps
128,23_release_1_7.rst,final,32,52547,func,28.4,0.0,772.8,0.0,9.3,-,0,-,46.48,grade: root aimed at 330 ps (three buffers at 327.2 ps); hold 14.3 ps on the repair's wires and 9.3 ps extracted at the memory write data
129,23_release_1_7.rst,final,32,52547,func,28.3,0.0,772.6,0.0,14.6,-,0,-,46.48,grade: hold repaired once more on extracted wires (859 hold buffers): sinks 302.9 to 332.8 ps; skew 29.9 ps; SLVT 8.96%; own checks pass
130,23_release_1_7.rst,signoff,32,52447,func,95.1,0.0,-,-,14.9,-,0,-,46.38,make record on run 127 (txps): SIGNOFF PASS (28 passed); 53.91 mW; drop 0.83 / 0.44 %; figures written to runs/signoff.csv
131,23_release_1_7.rst,signoff,32,52547,func,39.4,0.0,-,-,14.4,-,0,-,46.48,make GRADE=1200 record on run 129: SIGNOFF PASS (28 passed); 66.95 mW; drop 0.56 / 0.47 %; figures written to runs/signoff.csv
132,23_release_1_7.rst,final,32,52447,func,88.3,0.0,811.5,0.0,15.1,-,0,-,46.38,make final of txps on 2d485e6 from the floorplan: DEF netlist SPEF equal to run 127
133,23_release_1_7.rst,probe,32,-,-,-,-,-,-,-,-,-,-,-,"level checks of both levels with bad cases, views, gating, chain; probes txps 53.88 / 59.24 / 64.83 mW and txps_1200 66.96 / 73.40 / 80.14 mW at delays 0 / 16 / 64"
134,23_release_1_7.rst,signoff,32,52447,func,95.1,0.0,-,-,14.9,-,0,-,46.38,make signoff in a clean clone of 80c458a (62 min): both finals equal to release 1.7's hashes; --release SIGNOFF PASS for txps (29 passed; record 19 of 19); every level check and bad case; probe 64.825 mW at delay 64
134,23_release_1_7.rst,signoff,32,52547,func,39.4,0.0,-,-,14.4,-,0,-,46.48,the same run for txps_1200: --release SIGNOFF PASS (29 passed; record 19 of 19); every level check and bad case; chain at 1000 and 833 ps; probe 80.138 mW at delay 64
135,23_release_1_7.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 80c458a with an empty HOME: 19 of 19 in 6.0 min; build folder 2.7 GB; 1.0 GHz final DEF netlist SPEF equal to release/txps_1_7.sha256
136,24_grade_power.rst,final,32,52547,func,20.3,0.0,772.6,0.0,14.6,-,0,-,46.48,grade: route repair's procedures moved to flow/repair_common.tcl (repaired database and the 1.0 GHz final equal to release 1.7's); power ECO swaps 427 registers of size 4 to size 3; probe 79.659 mW at delay 64
137,24_grade_power.rst,final,32,52547,func,-,-,-,-,-,-,-,-,46.48,grade: the layout tool's power recovery at margins of 5 to 20 ps by the timer and in the ECO stage: 0 to 1174 cells by the timer alone and none in the stage (its steps taken back)
138,24_grade_power.rst,final,32,52547,func,12.3,0.0,772.5,0.0,14.6,-,0,-,46.48,grade ECO: logic cells take LVT and smaller sizes down to 15 ps of setup slack at SS (4983 cells); probe 79.118 mW at delay 64
139,24_grade_power.rst,final,32,52547,func,13.5,0.0,772.3,0.0,14.6,-,0,-,46.48,grade ECO: drivers of mostly XOR2/XNOR2 inputs keep their cells and hold buffers take part (4809 cells); probe 79.087 mW
140,24_grade_power.rst,final,32,52547,func,13.2,0.0,772.4,0.0,14.6,-,0,-,46.48,grade ECO: scan registers take part with the paths to their data pins (5075 cells); probe 78.968 mW
141,24_grade_power.rst,final,32,52547,func,11.5,0.0,772.5,0.0,14.6,-,0,-,46.48,grade ECO: a second sizing pass on extracted wires (701 cells); probe 78.940 mW; the grade's build folder built the same DEF netlist SPEF
142,24_grade_power.rst,signoff,32,52547,func,17.1,0.0,-,-,14.3,-,0,-,46.48,make GRADE=1200 record on run 141: SIGNOFF FAIL (27 passed; electrical: 195 pins over the 0.32 ns slew limit at SS; scan enable of 64 hclk registers at 0.84 ns); level checks on run 141 pass
143,24_grade_power.rst,final,32,52547,func,7.8,0.0,772.4,0.0,14.6,-,0,-,46.48,grade ECO: repair_design after each sizing pass (22 cells resized and 2 buffers); --only slack electrical pass (setup +16.5 ps SS; hold +14.2 ps FF); probe 78.952 mW
144,24_grade_power.rst,signoff,32,52547,func,16.5,0.0,-,-,14.2,-,0,-,46.48,make GRADE=1200 final on 2b6366c in the grade's build folder (equal to run 143) and make GRADE=1200 record: SIGNOFF PASS (28 passed); 65.76 mW; drop 0.54 / 0.47 %; figures written to runs/signoff.csv
145,24_grade_power.rst,probe,32,-,-,-,-,-,-,-,-,-,-,-,level checks of txps_1200 with bad cases; views; gating; chain at 1000 and 833 ps; check-power-listed (78.952 mW against 78.95); probes 65.77 / 72.22 / 78.95 mW at delays 0 / 16 / 64
146,24_grade_power.rst,signoff,32,52547,func,16.5,0.0,-,-,14.2,-,0,-,46.48,make signoff in a clean clone of 9c3eef1 (60 min): txps final equal to release/txps_1_7.sha256 and txps_1200 final to release/txps_1200_1_8.sha256; --release SIGNOFF PASS at both levels (29 passed each; record 19 of 19); every level check and bad case; probes 64.825 and 78.952 mW at delay 64; check-power-listed passes
147,24_grade_power.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 7312263 with an empty HOME: 19 of 19 in 5.3 min; build folder 2.7 GB; 1.0 GHz final DEF netlist SPEF equal to release/txps_1_7.sha256
149,25_metal_rules.rst,final,32,52547,func,7.8,0.0,772.4,0.0,14.6,-,0,-,46.48,both levels rebuilt from 1a98e9f on a new host (make final side by side; again in a clean clone): finals equal to release/txps_1_7.sha256 and release/txps_1200_1_8.sha256; check_metal_gaps: 651 (txps) and 623 (txps_1200) gaps at short edges below the kit's rules; M7 pads of the files' M7 to M8 arrays 0.712 um at 40 places each
150,25_metal_rules.rst,final,32,52547,func,2.9,0.0,772.4,0.0,14.6,-,0,-,46.48,layout ECO first form (line-end rule 25 nm; finish_route once then reroute of the nets left): M7 pads 0.628 um; router markers 650 -> 0 (txps) and 620 -> 0 (grade); gaps left 1 (txps) and 3 (grade) at 30.8 nm against 31
151,25_metal_rules.rst,final,32,52547,func,2.9,0.0,772.4,0.0,14.4,-,0,-,46.48,line-end rule 26 nm: gaps 0 at both levels; signoff --only drc --seed 6 (grade) and --seed 22 (txps) pass; grade probe 78.975 mW at delay 64 (143 and 124 nets rerouted whole); flow setup +2.9 ps (grade) +88.2 ps (txps)
152,25_metal_rules.rst,final,32,52547,func,7.8,0.0,772.4,0.0,14.4,-,0,-,46.48,markers mended in place while their count falls (3 rounds) then only the nets left rerouted: grade 626 -> 72 -> 4 -> 0 (4 nets); flow setup +7.8 ps; probe 78.956 mW at delay 64; txps stopped with one line end 25 nm from tap store 0's abstract after 3 reroutes
153,25_metal_rules.rst,final,32,52447,func,88.3,0.0,811.5,0.0,15.2,-,0,-,46.38,line ends at 25 nm or more from a macro's abstract left and reported: txps 659 -> 95 -> 6 -> 1 (5 nets); grade rebuilt equal to run 152; check-metal-gaps passes at both levels; --only drc seeds 6 and 22 pass on these layouts; netlists equal to releases 1.7 and 1.8
154,25_metal_rules.rst,signoff,32,52447,func,95.1,0.0,-,-,14.9,-,0,-,46.38,make record on run 153 (txps): SIGNOFF PASS (28 passed); 53.91 mW; drop 0.83 / 0.44 %; figures written to runs/signoff.csv
155,25_metal_rules.rst,signoff,32,52547,func,16.5,0.0,-,-,14.3,-,0,-,46.48,make GRADE=1200 record on run 153: SIGNOFF PASS (28 passed); 65.77 mW; drop 0.54 / 0.47 %; figures written to runs/signoff.csv
156,25_metal_rules.rst,probe,32,-,-,-,-,-,-,-,-,-,-,-,level checks of both levels with bad cases on run 153 (check-metal-gaps and its bad case; views; check-liberty +4.5/+3.0/+2.5 and +5.0/+3.3/+2.7 ps; sync-hold; LEF identity; gating; chain at 1000 and 833 ps); probes 53.88 / 59.24 / 64.83 mW (txps) and 65.78 / 72.22 / 78.956 mW (grade) at delays 0 / 16 / 64; check-power-listed failed with 78.95 and passed with 78.96
157,25_metal_rules.rst,signoff,32,52547,func,16.5,0.0,-,-,14.3,-,0,-,46.48,make signoff in a clean clone of 9746c28 (72 min): both finals equal to release/txps_1_9.sha256 and release/txps_1200_1_9.sha256; --release SIGNOFF PASS at both levels (29 passed each; record 19 of 19); every level check and bad case with check-metal-gaps; probes 64.828 and 78.956 mW at delay 64; check-power-listed passes
158,25_metal_rules.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 9746c28 with an empty HOME: 21 of 21 in 7.3 min; build folder 2.9 GB; 1.0 GHz final DEF netlist SPEF equal to release/txps_1_9.sha256; check-metal-gaps and its bad case pass
159,26_m1_gaps.rst,probe,32,-,-,-,-,-,-,-,-,-,-,-,make final of both levels (current; check-release equal to the 1.9 hashes) and make measure-m1-gaps at both levels: M1 gaps between facing edges below their rules 36 (txps) and 39 (txps_1200) all at V1 landing pads (0 without the via cells' M1); euclidian 133326 and 128980 (133264 and 128934 without the pads; corners of the kit's cells)
160,26_m1_gaps.rst,probe,-,-,-,-,-,-,-,-,-,-,-,-,the flow's own gcd for ASAP7 with its default settings in a scratch folder (91 s) and scripts/measure_m1_gaps.py on its GDS: facing 112 (S.2 84; S.4-5 19; mixed 9) and 0 without the via pads; euclidian 267 and 94
161,26_m1_gaps.rst,ci,32,-,-,-,-,-,-,-,-,-,-,-,.ci/run on a clean clone of 58c66bf with an empty HOME: 21 of 21 in 8.1 min; build folder 2.9 GB; check-metal-gaps and its bad case pass
