run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,synth_cell_area_um2,time,note
01_flow_bring_up,detailed placement,123.1,0.0,1.6,,,8147.0,2026-12-20 05:12,every unit a stand-in; flow and checks brought up
02_first_real_rtl,detailed placement,-396.4,-6628.9,3.7,0.0993 (global placement),,6469.5,2026-12-20 05:20,STAGE_DEPTH 4; five link units still stand-ins; hll_tx_crc misses by 396 ps
03_full_rtl,detailed placement,9.1,0.0,-1.9,0.099 (global placement),,5084.7,2026-12-20 06:17,STAGE_DEPTH 4; complete RTL; proved equal; early sign-off passes all it judges after one shift bound was fixed
04_stage_depth_2,detailed placement,-45.0,,-8.5,,,4783.5,2026-12-20 06:24,40677 placed instances
04_stage_depth_3,detailed placement,-14.2,,7.6,,,4942.9,2026-12-20 06:25,41847 placed instances
04_stage_depth_4,detailed placement,25.1,0.0,1.3,0 after global routing,,5088.2,2026-12-20 06:26,42822 placed instances
04_stage_depth_5,detailed placement,-10.2,,1.0,,,5227.8,2026-12-20 06:26,43872 placed instances
04_stage_depth_6,detailed placement,21.1,0.0,-6.2,,,5392.8,2026-12-20 06:27,45323 placed instances; nearest to 50000
