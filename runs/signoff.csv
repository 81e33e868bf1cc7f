name,figure,value
lullaby_pe,bench_issue_fill_pct,98.88
lullaby_pe,bench_overrun_samples,0
lullaby_pe,cell_area_um2,341642
lullaby_pe,core_area_um2,1.1652e+06
lullaby_pe,die_area_um2,1.18438e+06
lullaby_pe,excepted_endpoints,0
lullaby_pe,exceptions,5
lullaby_pe,hold_slack_ns,0.084503
lullaby_pe,period_ns,8.5
lullaby_pe,power_mw,15.6199
lullaby_pe,setup_slack_ns,1.14137
lullaby_pe,synth_cells,16415
lullaby_pe,timed_endpoints,12357
lullaby_pe,wire_length_um,1.10697e+06
lullaby_top,bench_issue_fill_pct,98.88
lullaby_top,bench_overrun_samples,0
lullaby_top,cell_area_um2,149608
lullaby_top,core_area_um2,6.90146e+06
lullaby_top,die_area_um2,7.02055e+06
lullaby_top,excepted_endpoints,24
lullaby_top,exceptions,8
lullaby_top,hold_slack_ns,0.004464
lullaby_top,max_delays_ns,8.5
lullaby_top,period_ns,8.5
lullaby_top,power_mw,77.4421
lullaby_top,setup_slack_ns,0.883384
lullaby_top,synth_cells,4805
lullaby_top,timed_endpoints,8332
lullaby_top,wire_length_um,905328
