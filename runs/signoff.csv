name,figure,value
mapper_port,bench_cycles,1.75563e+06
mapper_port,bench_opu3_mbps,40172.4
mapper_port,bench_stm256_mbps,39813.6
mapper_port,cell_area_um2,28084.6
mapper_port,core_area_um2,51676.2
mapper_port,die_area_um2,53713.4
mapper_port,excepted_endpoints,3518
mapper_port,exceptions,12
mapper_port,hold_slack_ns,0.003878
mapper_port,max_delays_ns,6
mapper_port,period_ns,1
mapper_port,power_mw,162.822
mapper_port,setup_slack_ns,0.008237
mapper_port,synth_cells,169643
mapper_port,timed_endpoints,138624
mapper_port,wire_length_um,1.06704e+06
mapper_top,bench_cycles,1.50585e+06
mapper_top,bench_opu3_mbps,40172.6
mapper_top,bench_stm256_mbps,39813.9
mapper_top,cell_area_um2,5890.22
mapper_top,core_area_um2,378744
mapper_top,die_area_um2,382124
mapper_top,excepted_endpoints,5792
mapper_top,exceptions,12
mapper_top,hold_slack_ns,0.009262
mapper_top,max_delays_ns,6
mapper_top,period_ns,1
mapper_top,power_mw,707.666
mapper_top,setup_slack_ns,0.009887
mapper_top,synth_cells,27046
mapper_top,timed_endpoints,26368
mapper_top,wire_length_um,797629
