name,figure,value
lullaby_pe,bench_issue_fill_pct,98.88
lullaby_pe,bench_overrun_samples,0
lullaby_pe,cell_area_um2,307646
lullaby_pe,core_area_um2,1.10259e+06
lullaby_pe,die_area_um2,1.12112e+06
lullaby_pe,excepted_endpoints,0
lullaby_pe,exceptions,5
lullaby_pe,hold_slack_ns,0.093604
lullaby_pe,period_ns,8.5
lullaby_pe,power_mw,15.1611
lullaby_pe,setup_slack_ns,1.20647
lullaby_pe,synth_cells,14487
lullaby_pe,timed_endpoints,11317
lullaby_pe,wire_length_um,927057
lullaby_top,bench_issue_fill_pct,98.88
lullaby_top,bench_overrun_samples,0
lullaby_top,cell_area_um2,150717
lullaby_top,core_area_um2,6.90146e+06
lullaby_top,die_area_um2,7.02055e+06
lullaby_top,excepted_endpoints,24
lullaby_top,exceptions,8
lullaby_top,hold_slack_ns,0.083489
lullaby_top,max_delays_ns,8.5
lullaby_top,period_ns,8.5
lullaby_top,power_mw,75.5592
lullaby_top,setup_slack_ns,0.836593
lullaby_top,synth_cells,4811
lullaby_top,timed_endpoints,8332
lullaby_top,wire_length_um,895336
lullaby_top_eco1,bench_issue_fill_pct,98.88
lullaby_top_eco1,bench_overrun_samples,0
lullaby_top_eco1,cell_area_um2,150813
lullaby_top_eco1,core_area_um2,6.90146e+06
lullaby_top_eco1,die_area_um2,7.02055e+06
lullaby_top_eco1,excepted_endpoints,24
lullaby_top_eco1,exceptions,8
lullaby_top_eco1,hold_slack_ns,0.082636
lullaby_top_eco1,max_delays_ns,8.5
lullaby_top_eco1,period_ns,8.5
lullaby_top_eco1,power_mw,75.5695
lullaby_top_eco1,setup_slack_ns,0.844919
lullaby_top_eco1,synth_cells,4812
lullaby_top_eco1,timed_endpoints,8337
lullaby_top_eco1,wire_length_um,896117
