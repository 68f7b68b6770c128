name,figure,value
kavehlo_sar,bench_cycles,26627
kavehlo_sar,bench_throughput_mblock_s,3125.3
kavehlo_sar,cell_area_um2,19387.1
kavehlo_sar,core_area_um2,50582.6
kavehlo_sar,die_area_um2,52907.9
kavehlo_sar,excepted_endpoints,826
kavehlo_sar,exceptions,36
kavehlo_sar,hold_slack_ns,0.002214
kavehlo_sar,max_delays_ns,0.64
kavehlo_sar,period_ns,0.96
kavehlo_sar,power_mw,138.647
kavehlo_sar,setup_slack_ns,0.005169
kavehlo_sar,synth_cells,96576
kavehlo_sar,timed_endpoints,120315
kavehlo_sar,wire_length_um,1.06668e+06
