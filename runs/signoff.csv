name,figure,value
irx_top-rev135,bench_pass_cycles,14651
irx_top-rev135,bench_pass_cycles_135mhz,14392
irx_top-rev135,bench_pass_cycles_140mhz,14651
irx_top-rev135,cell_area_um2,1.66745e+06
irx_top-rev135,core_area_um2,5.70713e+06
irx_top-rev135,die_area_um2,1.0087e+07
irx_top-rev135,excepted_endpoints,5652
irx_top-rev135,exceptions,11
irx_top-rev135,hold_slack_ns,0.04424
irx_top-rev135,max_delays_ns,57.407
irx_top-rev135,period_ns,7.407
irx_top-rev135,power_mw,71.8871
irx_top-rev135,setup_slack_ns,0.415106
irx_top-rev135,synth_cells,69873
irx_top-rev135,timed_endpoints,55231
irx_top-rev135,wire_length_um,8.51414e+06
irx_top-rev140,bench_pass_cycles,14651
irx_top-rev140,bench_pass_cycles_135mhz,14392
irx_top-rev140,bench_pass_cycles_140mhz,14651
irx_top-rev140,cell_area_um2,1.66844e+06
irx_top-rev140,cells_changed_pct,0.275874
irx_top-rev140,core_area_um2,5.70713e+06
irx_top-rev140,die_area_um2,1.0087e+07
irx_top-rev140,excepted_endpoints,5652
irx_top-rev140,exceptions,11
irx_top-rev140,hold_slack_ns,0.042795
irx_top-rev140,max_delays_ns,57.143
irx_top-rev140,period_ns,7.143
irx_top-rev140,power_mw,74.1218
irx_top-rev140,setup_slack_ns,0.083332
irx_top-rev140,synth_cells,69873
irx_top-rev140,timed_endpoints,55231
irx_top-rev140,wire_length_um,8.51653e+06
