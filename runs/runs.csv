run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
pipe_first_place,lpm_pipe,3_place,21.5,0.0,-6.7,0,not run,3474.4,pipe_first_place.rst
top_first_place,lpm_top,3_place,-165.1,-13580.7,41.1,0,not run,3382.9,top_station_regions.rst
top_edge_registers,lpm_top,3_place,-151.9,-12848.7,41.2,0,not run,3343.5,top_station_regions.rst
top_station_regions,lpm_top,3_place,-42.3,-78.3,-5.0,0,not run,3404.3,top_station_regions.rst
pipe_groute_reserve25,lpm_pipe,5_1_groute,12.3,0.0,11.7,18,not run,3721.6,pipe_route.rst
pipe_groute_reserve20,lpm_pipe,5_1_groute,10.5,0.0,12.1,4,not run,3729.8,pipe_route.rst
pipe_groute_reserve15,lpm_pipe,5_1_groute,10.8,0.0,12.3,6,not run,3727.8,pipe_route.rst
pipe_first_route,lpm_pipe,6_final,10.0,0.0,12.0,0,0,3731.3,pipe_route.rst
pipe_clock_slew,lpm_pipe,6_final,19.6,0.0,11.4,0,0,3724.9,pipe_route.rst
pipe_port_buffers,lpm_pipe,6_final,12.6,0.0,11.4,0,0,3696.7,pipe_route.rst
top_views_place,lpm_top,3_place,-884.3,-884.3,-3.6,0,not run,3390.7,top_route.rst
top_narrow_band,lpm_top,5_route,0.5,0.0,10.7,0,187,4338.9,top_route.rst
top_wide_band_place,lpm_top,3_place,-17.2,-19.8,-4.2,0,not run,3372.8,top_route.rst
top_shared_leaf,lpm_top,6_final,1.4,0.0,5.4,0,0,4356.9,top_route.rst
top_memory_leaves,lpm_top,6_final,1.9,0.0,6.5,0,0,4377.0,top_route.rst
pipe_memory_bars_before,lpm_pipe,6_final,12.6,0.0,11.4,0,84,3696.7,pipe_memory_bars.rst
pipe_memory_bars,lpm_pipe,6_final,12.6,0.0,11.4,0,0,3696.7,pipe_memory_bars.rst
pipe_scan_tie,lpm_pipe,6_final,9.4,0.0,11.2,0,0,3707.5,scan_output_ties.rst
top_scan_tie,lpm_top,6_final,5.6,0.0,6.6,0,0,4514.4,scan_output_ties.rst
top_grid_buffers,lpm_top,6_final,34.7,0.0,8.6,0,not run,3690.9,top_grid_buffers.rst
top_dense_m8,lpm_top,5_1_groute,-150.3,,,0,not run,,top_ir_grid.rst
top_m9_pads,lpm_top,6_final,31.0,0.0,10.5,0,0,3784.6,top_ir_grid.rst
top_m7_centres,lpm_top,6_final,36.6,0.0,10.7,0,0,3732.8,top_ir_grid.rst
top_ref_after_estimate,lpm_top,5_1_groute,47.6,0.0,10.0,0,not run,3743.4,top_hold_buffers.rst
top_hold_cells_trial,lpm_top,4_cts,-143.3,-1353.8,8.1,,not run,,top_hold_buffers.rst
pipe_signoff_958f219,lpm_pipe,6_final,12.6,0.0,7.0,0,0,3620.4,make_signoff_958f219.rst
top_signoff_958f219,lpm_top,6_final,34.9,0.0,7.1,0,0,3507.7,make_signoff_958f219.rst
pipe_release_6701e6d,lpm_pipe,6_final,12.6,0.0,5.6,0,0,3620.4,make_signoff_6701e6d.rst
top_release_6701e6d,lpm_top,6_final,38.8,0.0,4.0,0,0,3507.7,make_signoff_6701e6d.rst
top_slew_trial_a,lpm_top,6_final,43.1,0.0,8.0,0,0,3544.2,top_clock_slew.rst
top_slew_trial_b,lpm_top,5_1_groute,-456.4,-3863.0,9.3,0,not run,3514.2,top_clock_slew.rst
top_slew_trial_c,lpm_top,6_final,16.8,0.0,4.7,0,0,3507.1,top_clock_slew.rst
grade_1250_baseline,both,flat at 800 ps,-70.1,,4.2,,not run,,grade_1250_baseline.rst
pipe_1250_a0_tree,lpm_pipe_1250,4_cts,-63.7,-511.6,3.1,,not run,3650.9,pipe_1250.rst
pipe_1250_a0_groute,lpm_pipe_1250,5_1_groute,-51.2,-311.0,7.0,0,not run,3655.1,pipe_1250.rst
pipe_1250_a1_tree,lpm_pipe_1250,4_cts,-17.1,-54.4,5.9,,not run,3649.7,pipe_1250.rst
pipe_1250_a2_tree,lpm_pipe_1250,4_cts,0.3,0.0,8.4,,not run,3680.1,pipe_1250.rst
pipe_1250_a3,lpm_pipe_1250,6_final,12.1,0.0,4.6,0,0,3691.1,pipe_1250.rst
pipe_1250_a4,lpm_pipe_1250,6_final,16.3,0.0,6.4,0,0,3659.2,pipe_1250.rst
pipe_1250_a5,lpm_pipe_1250,6_final,15.0,0.0,6.5,0,0,3659.2,pipe_1250.rst
pipe_1250_a6,lpm_pipe_1250,6_final,16.4,0.0,6.4,0,0,3677.9,pipe_1250.rst
pipe_1250_a7,lpm_pipe_1250,6_final,16.4,0.0,6.4,0,0,3677.9,pipe_1250.rst
pipe_release_932baef,lpm_pipe,6_final,12.6,0.0,5.6,0,0,3620.4,make_signoff_932baef.rst
top_release_932baef,lpm_top,6_final,38.8,0.0,4.0,0,0,3507.7,make_signoff_932baef.rst
top_1250_a1,lpm_top_1250,6_final,-0.5,-1.1,-32.6,0,0,3791.7,top_1250.rst
top_1250_a2,lpm_top_1250,6_final,-1.6,-3.8,-39.2,0,0,3886.2,top_1250.rst
top_1250_a3,lpm_top_1250,5_1_groute,-28.3,,-15.5,0,not run,,top_1250.rst
base_rebuild_6bd268d,lpm_top,6_final,35.8,0.0,5.4,0,0,3489.6,base_rebuild_6bd268d.rst
signoff_trial_pipe_1250,lpm_pipe_1250,sign-off,16.4,,6.4,0,0,3677.9,signoff_trial_1250.rst
signoff_trial_top_1250,lpm_top_1250,sign-off,-2.3,,-29.1,0,0,3791.7,signoff_trial_1250.rst
top_1250_cae25c9,lpm_top_1250,5_1_groute,-61.5,,0.8,0,not run,,signoff_trial_1250.rst
top_1250_route_c9ef6e2,lpm_top_1250,5_route,-31.5,-2555.9,0.8,0,0,3895.8,top_1250_eco.rst
top_1250_eco_ca9357f,lpm_top_1250,5_eco,1.2,0.0,-20.3,0,0,3903.3,top_1250_eco.rst
top_1250_eco_8ed7100,lpm_top_1250,6_final,2.3,0.0,-17.6,0,0,3901.5,top_1250_eco.rst
top_1250_eco_223b9bd,lpm_top_1250,6_final,2.3,0.0,-17.6,0,0,3901.5,top_1250_eco.rst
top_1250_eco_834f5b5,lpm_top_1250,6_final,2.3,0.0,-17.6,0,0,3901.5,top_1250_eco.rst
pipe_closure_c9ef6e2,lpm_pipe,6_final,12.6,0.0,5.6,0,0,3620.4,make_signoff_c9ef6e2.rst
top_closure_c9ef6e2,lpm_top,6_final,35.8,0.0,5.4,0,0,3489.6,make_signoff_c9ef6e2.rst
pipe_release_6e09330,lpm_pipe,6_final,12.6,0.0,5.6,0,0,3620.4,make_signoff_6e09330.rst
top_release_6e09330,lpm_top,6_final,35.8,0.0,5.4,0,0,3489.6,make_signoff_6e09330.rst
pipe_1250_closure_6e09330,lpm_pipe_1250,6_final,16.4,0.0,6.4,0,0,3677.9,make_signoff_1250_6e09330.rst
top_1250_closure_6e09330,lpm_top_1250,6_final,2.3,0.0,-17.6,0,0,3901.5,make_signoff_1250_6e09330.rst
pipe_release_879fd3f,lpm_pipe,6_final,12.6,0.0,5.6,0,0,3620.4,make_signoff_879fd3f.rst
top_release_879fd3f,lpm_top,6_final,26.7,0.0,5.4,0,0,3624.9,make_signoff_879fd3f.rst
top_1250_closure_879fd3f,lpm_top_1250,6_final,10.9,0.0,1.1,0,0,not read,make_signoff_1250_879fd3f.rst
pipe_release_12b9afa,lpm_pipe,6_final,12.6,0.0,5.6,0,0,3620.4,make_signoff_12b9afa.rst
top_release_12b9afa,lpm_top,6_final,26.7,0.0,5.4,0,0,3624.9,make_signoff_12b9afa.rst
pipe_1250_closure_5e032dd,lpm_pipe_1250,6_final,16.4,0.0,6.4,0,0,3677.9,make_signoff_1250_5e032dd.rst
top_1250_closure_5e032dd,lpm_top_1250,6_final,10.9,0.0,3.3,0,0,3877.5,make_signoff_1250_5e032dd.rst
