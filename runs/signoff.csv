name,figure,value
irx_top-rev135,bench_pass_cycles,14392
irx_top-rev135,cell_area_um2,1.49591e+06
irx_top-rev135,core_area_um2,5.42182e+06
irx_top-rev135,die_area_um2,9.70322e+06
irx_top-rev135,excepted_endpoints,5652
irx_top-rev135,exceptions,11
irx_top-rev135,hold_slack_ns,-0.23296
irx_top-rev135,max_delays_ns,57.407
irx_top-rev135,period_ns,7.407
irx_top-rev135,power_mw,80.5622
irx_top-rev135,setup_slack_ns,-3.2103
irx_top-rev135,synth_cells,70045
irx_top-rev135,timed_endpoints,55251
irx_top-rev135,wire_length_um,7.82503e+06
