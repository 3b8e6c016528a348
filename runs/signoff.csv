name,figure,value
sanok_csi,bench_search_lanes,4
sanok_csi,bench_subband_search_cycles,480
sanok_csi,cell_area_um2,20458.1
sanok_csi,core_area_um2,44136.6
sanok_csi,die_area_um2,46785
sanok_csi,excepted_endpoints,120
sanok_csi,exceptions,13
sanok_csi,hold_slack_ns,0.010003
sanok_csi,max_delays_ns,0.9
sanok_csi,period_ns,0.90422
sanok_csi,power_mw,76.9035
sanok_csi,search_overhead_cycles,0
sanok_csi,setup_slack_ns,0.016295
sanok_csi,synth_cells,134907
sanok_csi,timed_endpoints,93675
sanok_csi,wire_length_um,885272
