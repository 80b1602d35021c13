name,figure,value
swb,bench_frame_cycles,1253
swb,cell_area_um2,576154
swb,core_area_um2,1.61682e+07
swb,die_area_um2,1.64988e+07
swb,excepted_endpoints,4148
swb,exceptions,10
swb,hold_slack_ns,0.046431
swb,max_delays_ns,48.695
swb,period_ns,8.695
swb,power_mw,300.269
swb,setup_slack_ns,0
swb,synth_cells,16891
swb,timed_endpoints,22686
swb,wire_length_um,2.39948e+06
swb_eco1,bench_frame_cycles,1253
swb_eco1,bench_mute_frame_cycles,9252
swb_eco1,cell_area_um2,576063
swb_eco1,core_area_um2,1.61682e+07
swb_eco1,die_area_um2,1.64988e+07
swb_eco1,excepted_endpoints,4148
swb_eco1,exceptions,10
swb_eco1,hold_slack_ns,0.046431
swb_eco1,max_delays_ns,48.695
swb_eco1,period_ns,8.695
swb_eco1,power_mw,303.225
swb_eco1,setup_slack_ns,0
swb_eco1,synth_cells,16891
swb_eco1,timed_endpoints,22686
swb_eco1,wire_length_um,2.39945e+06
swb_eco2,bench_frame_cycles,1253
swb_eco2,bench_mute_frame_cycles,9252
swb_eco2,cell_area_um2,576825
swb_eco2,core_area_um2,1.61682e+07
swb_eco2,die_area_um2,1.64988e+07
swb_eco2,excepted_endpoints,4148
swb_eco2,exceptions,10
swb_eco2,hold_slack_ns,0.04645
swb_eco2,max_delays_ns,48.695
swb_eco2,period_ns,8.695
swb_eco2,power_mw,303.235
swb_eco2,setup_slack_ns,0
swb_eco2,synth_cells,17021
swb_eco2,timed_endpoints,22718
swb_eco2,wire_length_um,2.40533e+06
swb_part,bench_frame_cycles,1253
swb_part,cell_area_um2,1.08255e+06
swb_part,core_area_um2,2.78027e+06
swb_part,die_area_um2,2.80911e+06
swb_part,excepted_endpoints,8204
swb_part,exceptions,10
swb_part,hold_slack_ns,0.042742
swb_part,max_delays_ns,48.695
swb_part,period_ns,8.695
swb_part,power_mw,63.2235
swb_part,setup_slack_ns,0.035103
swb_part,synth_cells,61002
swb_part,timed_endpoints,27951
swb_part,wire_length_um,3.2967e+06
swb_part_eco1,bench_frame_cycles,1253
swb_part_eco1,bench_mute_frame_cycles,9252
swb_part_eco1,cell_area_um2,1.09319e+06
swb_part_eco1,core_area_um2,2.78027e+06
swb_part_eco1,die_area_um2,2.80911e+06
swb_part_eco1,excepted_endpoints,8430
swb_part_eco1,exceptions,10
swb_part_eco1,hold_slack_ns,0.050406
swb_part_eco1,max_delays_ns,48.695
swb_part_eco1,period_ns,8.695
swb_part_eco1,power_mw,63.972
swb_part_eco1,setup_slack_ns,0.045218
swb_part_eco1,synth_cells,61546
swb_part_eco1,timed_endpoints,28528
swb_part_eco1,wire_length_um,3.4313e+06
swb_part_eco2,bench_frame_cycles,1253
swb_part_eco2,bench_mute_frame_cycles,9252
swb_part_eco2,cell_area_um2,1.09319e+06
swb_part_eco2,core_area_um2,2.78027e+06
swb_part_eco2,die_area_um2,2.80911e+06
swb_part_eco2,excepted_endpoints,8430
swb_part_eco2,exceptions,10
swb_part_eco2,hold_slack_ns,0.050406
swb_part_eco2,max_delays_ns,48.695
swb_part_eco2,period_ns,8.695
swb_part_eco2,power_mw,63.972
swb_part_eco2,setup_slack_ns,0.045218
swb_part_eco2,synth_cells,61546
swb_part_eco2,timed_endpoints,28528
swb_part_eco2,wire_length_um,3.4313e+06
