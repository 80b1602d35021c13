name,figure,value
swb_part,bench_frame_cycles,1249
swb_part,cell_area_um2,1.08163e+06
swb_part,core_area_um2,2.78027e+06
swb_part,die_area_um2,2.80911e+06
swb_part,excepted_endpoints,8190
swb_part,exceptions,10
swb_part,hold_slack_ns,0.027033
swb_part,max_delays_ns,48.695
swb_part,period_ns,8.695
swb_part,power_mw,63.2071
swb_part,setup_slack_ns,0.002994
swb_part,synth_cells,61002
swb_part,timed_endpoints,27944
swb_part,wire_length_um,3.29444e+06
