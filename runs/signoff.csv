name,figure,value
psc_slice,bench_slice_pixels_per_cycle,1.859
psc_slice,bench_slice_pixels_per_cycle_at_700,1.102
psc_slice,bench_spoke_latency_cycles,5
psc_slice,bench_steady_end_ns,13058.1
psc_slice,bench_steady_start_ns,4408.8
psc_slice,cell_area_um2,6034.85
psc_slice,core_area_um2,22706
psc_slice,die_area_um2,23361.6
psc_slice,excepted_endpoints,0
psc_slice,exceptions,4
psc_slice,hold_slack_ns,0.008984
psc_slice,period_ns,0.8417
psc_slice,power_mw,112.475
psc_slice,setup_slack_ns,0.012139
psc_slice,synth_cells,39997
psc_slice,timed_endpoints,25916
psc_slice,wire_length_um,228776
psc_tile_mgr,bench_slice_pixels_per_cycle,1.859
psc_tile_mgr,bench_slice_pixels_per_cycle_at_700,1.102
psc_tile_mgr,bench_spoke_latency_cycles,5
psc_tile_mgr,bench_steady_end_ns,13058.1
psc_tile_mgr,bench_steady_start_ns,4408.8
psc_tile_mgr,cell_area_um2,4716.5
psc_tile_mgr,core_area_um2,12113.1
psc_tile_mgr,die_area_um2,12602.4
psc_tile_mgr,excepted_endpoints,0
psc_tile_mgr,exceptions,4
psc_tile_mgr,hold_slack_ns,0.00719
psc_tile_mgr,period_ns,0.8417
psc_tile_mgr,power_mw,37.3379
psc_tile_mgr,setup_slack_ns,0.011772
psc_tile_mgr,synth_cells,24191
psc_tile_mgr,timed_endpoints,28612
psc_tile_mgr,wire_length_um,244260
psc_top,bench_slice_pixels_per_cycle,1.859
psc_top,bench_slice_pixels_per_cycle_at_700,1.102
psc_top,bench_spoke_latency_cycles,5
psc_top,bench_steady_end_ns,13058.1
psc_top,bench_steady_start_ns,4408.8
psc_top,cell_area_um2,2753.14
psc_top,core_area_um2,138144
psc_top,die_area_um2,139769
psc_top,excepted_endpoints,70
psc_top,exceptions,7
psc_top,hold_slack_ns,0.014368
psc_top,max_delays_ns,0.8417
psc_top,period_ns,0.8417
psc_top,power_mw,494.598
psc_top,setup_slack_ns,0.014757
psc_top,synth_cells,10510
psc_top,timed_endpoints,19610
psc_top,wire_length_um,290235
