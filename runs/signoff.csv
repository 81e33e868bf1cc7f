name,figure,value
lullaby_pe,bench_issue_fill_pct,98.88
lullaby_pe,bench_overrun_samples,0
lullaby_pe,cell_area_um2,307753
lullaby_pe,core_area_um2,1.10259e+06
lullaby_pe,die_area_um2,1.12112e+06
lullaby_pe,excepted_endpoints,0
lullaby_pe,exceptions,5
lullaby_pe,hold_slack_ns,0.086121
lullaby_pe,period_ns,8.5
lullaby_pe,power_mw,8.66143
lullaby_pe,setup_slack_ns,1.18515
lullaby_pe,synth_cells,14660
lullaby_pe,timed_endpoints,11389
lullaby_pe,wire_length_um,959012
lullaby_top,bench_issue_fill_pct,98.88
lullaby_top,bench_overrun_samples,0
lullaby_top,cell_area_um2,149302
lullaby_top,core_area_um2,6.90146e+06
lullaby_top,die_area_um2,7.02055e+06
lullaby_top,excepted_endpoints,26
lullaby_top,exceptions,8
lullaby_top,hold_slack_ns,0.082759
lullaby_top,max_delays_ns,8.5
lullaby_top,period_ns,8.5
lullaby_top,power_mw,42.6305
lullaby_top,setup_slack_ns,0.932241
lullaby_top,synth_cells,4867
lullaby_top,timed_endpoints,8402
lullaby_top,wire_length_um,915804
lullaby_top_2x2,bench_issue_fill_pct,98.88
lullaby_top_2x2,bench_overrun_samples,0
lullaby_top_2x2,cell_area_um2,149844
lullaby_top_2x2,core_area_um2,5.73989e+06
lullaby_top_2x2,die_area_um2,5.84136e+06
lullaby_top_2x2,die_aspect_ratio,1.50577
lullaby_top_2x2,excepted_endpoints,26
lullaby_top_2x2,exceptions,8
lullaby_top_2x2,hold_slack_ns,0.088307
lullaby_top_2x2,max_delays_ns,8.5
lullaby_top_2x2,period_ns,8.5
lullaby_top_2x2,power_mw,42.3845
lullaby_top_2x2,setup_slack_ns,1.09132
lullaby_top_2x2,synth_cells,4867
lullaby_top_2x2,timed_endpoints,8402
lullaby_top_2x2,wire_length_um,912020
