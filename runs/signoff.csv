name,figure,value
walleye_teq,bench_frame_cycles,2048
walleye_teq,cell_area_um2,22454.5
walleye_teq,core_area_um2,76929.6
walleye_teq,die_area_um2,79966.5
walleye_teq,excepted_endpoints,474
walleye_teq,exceptions,8
walleye_teq,hold_slack_ns,0.002133
walleye_teq,max_delays_ns,0.943
walleye_teq,period_ns,0.943
walleye_teq,power_mw,176.156
walleye_teq,setup_slack_ns,0.007569
walleye_teq,synth_cells,159254
walleye_teq,timed_endpoints,81632
walleye_teq,wire_length_um,1.11743e+06
walleye_teq_eco1,bench_frame_cycles,2048
walleye_teq_eco1,cell_area_um2,22577.9
walleye_teq_eco1,core_area_um2,76929.6
walleye_teq_eco1,die_area_um2,79966.5
walleye_teq_eco1,excepted_endpoints,606
walleye_teq_eco1,exceptions,8
walleye_teq_eco1,hold_slack_ns,0.002138
walleye_teq_eco1,max_delays_ns,0.943
walleye_teq_eco1,period_ns,0.943
walleye_teq_eco1,power_mw,176.186
walleye_teq_eco1,setup_slack_ns,0.005666
walleye_teq_eco1,synth_cells,159758
walleye_teq_eco1,timed_endpoints,82037
walleye_teq_eco1,wire_length_um,1.13085e+06
