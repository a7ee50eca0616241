name,figure,value
crenel_lcr,bench_kchips_per_s,3080
crenel_lcr,bench_queue_peak,28
crenel_lcr,cell_area_um2,383125
crenel_lcr,core_area_um2,5.47572e+06
crenel_lcr,die_area_um2,5.55784e+06
crenel_lcr,excepted_endpoints,6962
crenel_lcr,exceptions,16
crenel_lcr,hold_slack_ns,0.10434
crenel_lcr,max_delays_ns,32.695
crenel_lcr,period_ns,8.695
crenel_lcr,power_mw,47.5788
crenel_lcr,setup_slack_ns,0.099804
crenel_lcr,synth_cells,15390
crenel_lcr,timed_endpoints,19014
crenel_lcr,wire_length_um,2.62645e+06
lcr_tile,bench_kchips_per_s,3080
lcr_tile,bench_queue_peak,28
lcr_tile,cell_area_um2,261250
lcr_tile,core_area_um2,453800
lcr_tile,die_area_um2,483302
lcr_tile,excepted_endpoints,0
lcr_tile,exceptions,4
lcr_tile,hold_slack_ns,0.110703
lcr_tile,period_ns,8.695
lcr_tile,power_mw,6.26219
lcr_tile,setup_slack_ns,0.289742
lcr_tile,synth_cells,14985
lcr_tile,timed_endpoints,10674
lcr_tile,wire_length_um,1.21132e+06
