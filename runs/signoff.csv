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
lullaby_top,cell_area_um2,163037
lullaby_top,core_area_um2,6.90146e+06
lullaby_top,die_area_um2,7.02055e+06
lullaby_top,excepted_endpoints,26
lullaby_top,exceptions,8
lullaby_top,hold_slack_ns,0.06837
lullaby_top,max_delays_ns,8.5
lullaby_top,period_ns,8.5
lullaby_top,power_mw,43.1456
lullaby_top,setup_slack_ns,0.489973
lullaby_top,synth_cells,4867
lullaby_top,timed_endpoints,8582
lullaby_top,wire_length_um,939836
lullaby_top_2x2,bench_issue_fill_pct,98.88
lullaby_top_2x2,bench_overrun_samples,0
lullaby_top_2x2,cell_area_um2,155793
lullaby_top_2x2,core_area_um2,5.73989e+06
lullaby_top_2x2,die_area_um2,5.84136e+06
lullaby_top_2x2,die_aspect_ratio,1.50577
lullaby_top_2x2,excepted_endpoints,26
lullaby_top_2x2,exceptions,8
lullaby_top_2x2,hold_slack_ns,0.078038
lullaby_top_2x2,max_delays_ns,8.5
lullaby_top_2x2,period_ns,8.5
lullaby_top_2x2,power_mw,42.9381
lullaby_top_2x2,setup_slack_ns,0.663462
lullaby_top_2x2,synth_cells,4867
lullaby_top_2x2,timed_endpoints,8552
lullaby_top_2x2,wire_length_um,911644
lullaby_top_2x2_eco2,bench_issue_fill_pct,98.88
lullaby_top_2x2_eco2,bench_overrun_samples,0
lullaby_top_2x2_eco2,cell_area_um2,155793
lullaby_top_2x2_eco2,core_area_um2,5.73989e+06
lullaby_top_2x2_eco2,die_area_um2,5.84136e+06
lullaby_top_2x2_eco2,die_aspect_ratio,1.50577
lullaby_top_2x2_eco2,excepted_endpoints,26
lullaby_top_2x2_eco2,exceptions,8
lullaby_top_2x2_eco2,hold_slack_ns,0.078021
lullaby_top_2x2_eco2,max_delays_ns,8.5
lullaby_top_2x2_eco2,period_ns,8.5
lullaby_top_2x2_eco2,power_mw,42.9382
lullaby_top_2x2_eco2,setup_slack_ns,0.66346
lullaby_top_2x2_eco2,synth_cells,4837
lullaby_top_2x2_eco2,timed_endpoints,8554
lullaby_top_2x2_eco2,wire_length_um,913126
lullaby_top_eco2,bench_issue_fill_pct,98.88
lullaby_top_eco2,bench_overrun_samples,0
lullaby_top_eco2,cell_area_um2,163037
lullaby_top_eco2,core_area_um2,6.90146e+06
lullaby_top_eco2,die_area_um2,7.02055e+06
lullaby_top_eco2,excepted_endpoints,26
lullaby_top_eco2,exceptions,8
lullaby_top_eco2,hold_slack_ns,0.06837
lullaby_top_eco2,max_delays_ns,8.5
lullaby_top_eco2,period_ns,8.5
lullaby_top_eco2,power_mw,43.1463
lullaby_top_eco2,setup_slack_ns,0.482093
lullaby_top_eco2,synth_cells,4837
lullaby_top_eco2,timed_endpoints,8584
lullaby_top_eco2,wire_length_um,947100
