name,figure,value
psc_slice,bench_slice_pixels_per_cycle,1.859
psc_slice,bench_slice_pixels_per_cycle_at_700,1.102
psc_slice,bench_spoke_latency_cycles,5
psc_slice,bench_steady_end_ns,13058.1
psc_slice,bench_steady_start_ns,4408.8
psc_slice,cell_area_um2,5981.24
psc_slice,core_area_um2,22544.1
psc_slice,die_area_um2,23197.4
psc_slice,excepted_endpoints,0
psc_slice,exceptions,4
psc_slice,hold_slack_ns,0.009936
psc_slice,period_ns,0.8417
psc_slice,power_mw,112.417
psc_slice,setup_slack_ns,0.010127
psc_slice,synth_cells,39071
psc_slice,timed_endpoints,25916
psc_slice,wire_length_um,228331
psc_tile_mgr,bench_slice_pixels_per_cycle,1.859
psc_tile_mgr,bench_slice_pixels_per_cycle_at_700,1.102
psc_tile_mgr,bench_spoke_latency_cycles,5
psc_tile_mgr,bench_steady_end_ns,13058.1
psc_tile_mgr,bench_steady_start_ns,4408.8
psc_tile_mgr,cell_area_um2,4672.45
psc_tile_mgr,core_area_um2,12113.1
psc_tile_mgr,die_area_um2,12602.4
psc_tile_mgr,excepted_endpoints,0
psc_tile_mgr,exceptions,4
psc_tile_mgr,hold_slack_ns,0.010311
psc_tile_mgr,period_ns,0.8417
psc_tile_mgr,power_mw,37.4214
psc_tile_mgr,setup_slack_ns,0.010526
psc_tile_mgr,synth_cells,24340
psc_tile_mgr,timed_endpoints,28612
psc_tile_mgr,wire_length_um,240997
psc_top,bench_slice_pixels_per_cycle,1.859
psc_top,bench_slice_pixels_per_cycle_at_700,1.102
psc_top,bench_spoke_latency_cycles,5
psc_top,bench_steady_end_ns,13058.1
psc_top,bench_steady_start_ns,4408.8
psc_top,cell_area_um2,2780.87
psc_top,core_area_um2,137227
psc_top,die_area_um2,138847
psc_top,excepted_endpoints,70
psc_top,exceptions,7
psc_top,hold_slack_ns,0.014575
psc_top,max_delays_ns,0.8417
psc_top,period_ns,0.8417
psc_top,power_mw,494.394
psc_top,setup_slack_ns,0.023063
psc_top,synth_cells,10510
psc_top,timed_endpoints,19610
psc_top,wire_length_um,287559
