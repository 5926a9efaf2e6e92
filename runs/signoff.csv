name,figure,value
refx,bench_detour_wait_cycles,39
refx,bench_detour_wait_grants,19
refx,bench_hit_latency_cycles,8
refx,bench_lone_write_lines_per_kcycle,2013
refx,bench_paired_write_lines_per_kcycle,3440
refx,bench_return_lines_per_kcycle,2069
refx,bench_return_lines_per_kcycle_3port,2122
refx,bench_write_lines_per_kcycle,1000
refx,cell_area_um2,21159.1
refx,core_area_um2,63746.3
refx,die_area_um2,66469.6
refx,excepted_endpoints,9004
refx,exceptions,11
refx,hold_slack_ns,0.002273
refx,max_delays_ns,2.25
refx,period_ns,1
refx,power_mw,104.257
refx,setup_slack_ns,0.01179
refx,synth_cells,91516
refx,timed_endpoints,115098
refx,wire_length_um,1.86861e+06
refx-b0,bench_detour_wait_cycles,39
refx-b0,bench_detour_wait_grants,19
refx-b0,bench_hit_latency_cycles,8
refx-b0,bench_lone_write_lines_per_kcycle,2013
refx-b0,bench_paired_write_lines_per_kcycle,3440
refx-b0,bench_return_lines_per_kcycle,2068
refx-b0,bench_return_lines_per_kcycle_3port,2139
refx-b0,bench_write_lines_per_kcycle,1000
refx-b0,cell_area_um2,21159.1
refx-b0,core_area_um2,63746.3
refx-b0,die_area_um2,66469.6
refx-b0,excepted_endpoints,9004
refx-b0,exceptions,11
refx-b0,hold_slack_ns,0.002273
refx-b0,max_delays_ns,2.25
refx-b0,period_ns,1
refx-b0,power_mw,104.671
refx-b0,setup_slack_ns,0.013148
refx-b0,synth_cells,91263
refx-b0,timed_endpoints,115100
refx-b0,wire_length_um,1.86926e+06
refx-c0,bench_detour_wait_cycles,39
refx-c0,bench_detour_wait_grants,19
refx-c0,bench_hit_latency_cycles,8
refx-c0,bench_lone_write_lines_per_kcycle,2013
refx-c0,bench_paired_write_lines_per_kcycle,3440
refx-c0,bench_return_lines_per_kcycle,2068
refx-c0,bench_return_lines_per_kcycle_3port,2139
refx-c0,bench_write_lines_per_kcycle,1000
refx-c0,cell_area_um2,19697.5
refx-c0,core_area_um2,63746.3
refx-c0,die_area_um2,66469.6
refx-c0,excepted_endpoints,9004
refx-c0,exceptions,11
refx-c0,hold_slack_ns,0.003997
refx-c0,max_delays_ns,2.25
refx-c0,period_ns,1
refx-c0,power_mw,86.7358
refx-c0,setup_slack_ns,0.017107
refx-c0,synth_cells,87853
refx-c0,timed_endpoints,117486
refx-c0,wire_length_um,1.6987e+06
refx-d0,bench_detour_wait_cycles,39
refx-d0,bench_detour_wait_grants,19
refx-d0,bench_hit_latency_cycles,8
refx-d0,bench_lone_write_lines_per_kcycle,2013
refx-d0,bench_paired_write_lines_per_kcycle,3440
refx-d0,bench_return_lines_per_kcycle,2061
refx-d0,bench_return_lines_per_kcycle_3port,2146
refx-d0,bench_write_lines_per_kcycle,1000
refx-d0,cell_area_um2,19526.4
refx-d0,core_area_um2,63746.3
refx-d0,die_area_um2,66469.6
refx-d0,excepted_endpoints,9004
refx-d0,exceptions,11
refx-d0,hold_slack_ns,0.006794
refx-d0,max_delays_ns,3.0833
refx-d0,period_ns,0.8333
refx-d0,power_mw,103.147
refx-d0,setup_slack_ns,0.011673
refx-d0,synth_cells,87992
refx-d0,timed_endpoints,117490
refx-d0,wire_length_um,1.67526e+06
