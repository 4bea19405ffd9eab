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
