name,figure,value
mapper_port,bench_cycles,1.50584e+06
mapper_port,bench_opu3_mbps,40172.6
mapper_port,bench_stm256_mbps,39813.9
mapper_port,cell_area_um2,26702.6
mapper_port,core_area_um2,51676.2
mapper_port,die_area_um2,53713.4
mapper_port,excepted_endpoints,2974
mapper_port,exceptions,12
mapper_port,hold_slack_ns,-0.004032
mapper_port,max_delays_ns,6
mapper_port,period_ns,1
mapper_port,power_mw,163.024
mapper_port,setup_slack_ns,-0.099649
mapper_port,synth_cells,171724
mapper_port,timed_endpoints,135844
mapper_port,wire_length_um,1.19166e+06
