name,figure,value
crenel_lcr,bench_kchips_per_s,3080
crenel_lcr,bench_queue_peak,28
crenel_lcr,cell_area_um2,417038
crenel_lcr,core_area_um2,5.2774e+06
crenel_lcr,die_area_um2,5.35803e+06
crenel_lcr,excepted_endpoints,9508
crenel_lcr,exceptions,16
crenel_lcr,hold_slack_ns,0.108167
crenel_lcr,max_delays_ns,33.0425
crenel_lcr,period_ns,8.695
crenel_lcr,power_mw,20.2578
crenel_lcr,setup_slack_ns,1.02659
crenel_lcr,synth_cells,13498
crenel_lcr,timed_endpoints,19337
crenel_lcr,wire_length_um,2.74104e+06
crenel_lcr_125,bench_kchips_per_s,3080
crenel_lcr_125,bench_queue_peak,28
crenel_lcr_125,cell_area_um2,417038
crenel_lcr_125,core_area_um2,5.2774e+06
crenel_lcr_125,die_area_um2,5.35803e+06
crenel_lcr_125,excepted_endpoints,9508
crenel_lcr_125,exceptions,16
crenel_lcr_125,hold_slack_ns,0.108167
crenel_lcr_125,max_delays_ns,32
crenel_lcr_125,period_ns,8
crenel_lcr_125,power_mw,21.0904
crenel_lcr_125,setup_slack_ns,0.331594
crenel_lcr_125,synth_cells,13498
crenel_lcr_125,timed_endpoints,19337
crenel_lcr_125,wire_length_um,2.74104e+06
crenel_lcr_eco,bench_kchips_per_s,3080
crenel_lcr_eco,bench_queue_peak,28
crenel_lcr_eco,cell_area_um2,387558
crenel_lcr_eco,core_area_um2,5.47572e+06
crenel_lcr_eco,die_area_um2,5.55784e+06
crenel_lcr_eco,excepted_endpoints,6966
crenel_lcr_eco,exceptions,16
crenel_lcr_eco,hold_slack_ns,0.096205
crenel_lcr_eco,max_delays_ns,32.695
crenel_lcr_eco,period_ns,8.695
crenel_lcr_eco,power_mw,45.9872
crenel_lcr_eco,setup_slack_ns,0.068094
crenel_lcr_eco,synth_cells,15301
crenel_lcr_eco,timed_endpoints,19026
crenel_lcr_eco,wire_length_um,2.74369e+06
crenel_lcr_eco_metal,bench_kchips_per_s,3080
crenel_lcr_eco_metal,bench_queue_peak,28
crenel_lcr_eco_metal,cell_area_um2,425660
crenel_lcr_eco_metal,core_area_um2,5.2774e+06
crenel_lcr_eco_metal,die_area_um2,5.35803e+06
crenel_lcr_eco_metal,excepted_endpoints,7104
crenel_lcr_eco_metal,exceptions,16
crenel_lcr_eco_metal,hold_slack_ns,0.122473
crenel_lcr_eco_metal,max_delays_ns,33.0425
crenel_lcr_eco_metal,period_ns,8.695
crenel_lcr_eco_metal,power_mw,20.4504
crenel_lcr_eco_metal,setup_slack_ns,0.750412
crenel_lcr_eco_metal,synth_cells,13577
crenel_lcr_eco_metal,timed_endpoints,19300
crenel_lcr_eco_metal,wire_length_um,2.62926e+06
crenel_lcr_eco_metal_125,bench_kchips_per_s,3080
crenel_lcr_eco_metal_125,bench_queue_peak,28
crenel_lcr_eco_metal_125,cell_area_um2,425660
crenel_lcr_eco_metal_125,core_area_um2,5.2774e+06
crenel_lcr_eco_metal_125,die_area_um2,5.35803e+06
crenel_lcr_eco_metal_125,excepted_endpoints,7104
crenel_lcr_eco_metal_125,exceptions,16
crenel_lcr_eco_metal_125,hold_slack_ns,0.122473
crenel_lcr_eco_metal_125,max_delays_ns,32
crenel_lcr_eco_metal_125,period_ns,8
crenel_lcr_eco_metal_125,power_mw,21.3087
crenel_lcr_eco_metal_125,setup_slack_ns,0.055413
crenel_lcr_eco_metal_125,synth_cells,13577
crenel_lcr_eco_metal_125,timed_endpoints,19300
crenel_lcr_eco_metal_125,wire_length_um,2.62926e+06
lcr_tile,bench_kchips_per_s,3080
lcr_tile,bench_queue_peak,28
lcr_tile,cell_area_um2,242796
lcr_tile,core_area_um2,411506
lcr_tile,die_area_um2,439622
lcr_tile,excepted_endpoints,0
lcr_tile,exceptions,4
lcr_tile,hold_slack_ns,0.104557
lcr_tile,period_ns,8.695
lcr_tile,power_mw,3.86505
lcr_tile,setup_slack_ns,0.621657
lcr_tile,synth_cells,12973
lcr_tile,timed_endpoints,10456
lcr_tile,wire_length_um,1.07857e+06
lcr_tile_125,bench_kchips_per_s,3080
lcr_tile_125,bench_queue_peak,28
lcr_tile_125,cell_area_um2,242796
lcr_tile_125,core_area_um2,411506
lcr_tile_125,die_area_um2,439622
lcr_tile_125,excepted_endpoints,0
lcr_tile_125,exceptions,4
lcr_tile_125,hold_slack_ns,0.104557
lcr_tile_125,period_ns,8
lcr_tile_125,power_mw,3.98855
lcr_tile_125,setup_slack_ns,0.169803
lcr_tile_125,synth_cells,12973
lcr_tile_125,timed_endpoints,10456
lcr_tile_125,wire_length_um,1.07857e+06
