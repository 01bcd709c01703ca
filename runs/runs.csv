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
