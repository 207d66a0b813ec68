name,figure,value
vdec,bench_mb_cycles,253
vdec,cell_area_um2,2.11178e+06
vdec,core_area_um2,4.99522e+06
vdec,die_area_um2,5.09454e+06
vdec,excepted_endpoints,9446
vdec,exceptions,24
vdec,hold_slack_ns,0.049827
vdec,max_delays_ns,55.935
vdec,period_ns,8.417
vdec,power_mw,91.5012
vdec,setup_slack_ns,0.015575
vdec,synth_cells,93749
vdec,timed_endpoints,74077
vdec,wire_length_um,7.05129e+06
