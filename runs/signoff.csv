name,figure,value
vdec,bench_mb_cycles,253
vdec,cell_area_um2,2.1094e+06
vdec,core_area_um2,4.99785e+06
vdec,die_area_um2,5.0972e+06
vdec,excepted_endpoints,9464
vdec,exceptions,24
vdec,hold_slack_ns,0.047992
vdec,max_delays_ns,55.935
vdec,period_ns,8.417
vdec,power_mw,90.9122
vdec,setup_slack_ns,0.182998
vdec,synth_cells,94455
vdec,timed_endpoints,74057
vdec,wire_length_um,7.06019e+06
