name,figure,value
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
