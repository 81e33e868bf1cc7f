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
lullaby_pe_1k,bench_issue_fill_pct,99.44
lullaby_pe_1k,bench_overrun_samples,0
lullaby_pe_1k,cell_area_um2,306060
lullaby_pe_1k,core_area_um2,1.31949e+06
lullaby_pe_1k,die_area_um2,1.33983e+06
lullaby_pe_1k,excepted_endpoints,0
lullaby_pe_1k,exceptions,5
lullaby_pe_1k,hold_slack_ns,0.081073
lullaby_pe_1k,period_ns,8.5
lullaby_pe_1k,power_mw,9.03017
lullaby_pe_1k,setup_slack_ns,0.725747
lullaby_pe_1k,synth_cells,14654
lullaby_pe_1k,timed_endpoints,11448
lullaby_pe_1k,wire_length_um,954019
lullaby_top,bench_issue_fill_pct,98.88
lullaby_top,bench_overrun_samples,0
lullaby_top,cell_area_um2,172274
lullaby_top,core_area_um2,6.90146e+06
lullaby_top,die_area_um2,7.02055e+06
lullaby_top,excepted_endpoints,18
lullaby_top,exceptions,8
lullaby_top,hold_slack_ns,0.081306
lullaby_top,max_delays_ns,8.5
lullaby_top,period_ns,8.5
lullaby_top,power_mw,43.5312
lullaby_top,setup_slack_ns,1.06672
lullaby_top,synth_cells,5340
lullaby_top,timed_endpoints,8797
lullaby_top,wire_length_um,984576
lullaby_top_1k,bench_issue_fill_pct,99.44
lullaby_top_1k,bench_overrun_samples,0
lullaby_top_1k,cell_area_um2,176189
lullaby_top_1k,core_area_um2,7.97066e+06
lullaby_top_1k,die_area_um2,8.0991e+06
lullaby_top_1k,die_aspect_ratio,2.2
lullaby_top_1k,excepted_endpoints,18
lullaby_top_1k,exceptions,8
lullaby_top_1k,hold_slack_ns,0.089361
lullaby_top_1k,max_delays_ns,8.5
lullaby_top_1k,period_ns,8.5
lullaby_top_1k,power_mw,45.2323
lullaby_top_1k,setup_slack_ns,0.547422
lullaby_top_1k,synth_cells,5385
lullaby_top_1k,timed_endpoints,8854
lullaby_top_1k,wire_length_um,1.02564e+06
lullaby_top_2x2,bench_issue_fill_pct,98.88
lullaby_top_2x2,bench_overrun_samples,0
lullaby_top_2x2,cell_area_um2,165744
lullaby_top_2x2,core_area_um2,5.73989e+06
lullaby_top_2x2,die_area_um2,5.84136e+06
lullaby_top_2x2,die_aspect_ratio,1.50577
lullaby_top_2x2,excepted_endpoints,18
lullaby_top_2x2,exceptions,8
lullaby_top_2x2,hold_slack_ns,0.086084
lullaby_top_2x2,max_delays_ns,8.5
lullaby_top_2x2,period_ns,8.5
lullaby_top_2x2,power_mw,42.9545
lullaby_top_2x2,setup_slack_ns,0.993775
lullaby_top_2x2,synth_cells,5340
lullaby_top_2x2,timed_endpoints,8713
lullaby_top_2x2,wire_length_um,950791
lullaby_top_2x2_eco2,bench_issue_fill_pct,98.88
lullaby_top_2x2_eco2,bench_overrun_samples,0
lullaby_top_2x2_eco2,cell_area_um2,165744
lullaby_top_2x2_eco2,core_area_um2,5.73989e+06
lullaby_top_2x2_eco2,die_area_um2,5.84136e+06
lullaby_top_2x2_eco2,die_aspect_ratio,1.50577
lullaby_top_2x2_eco2,excepted_endpoints,18
lullaby_top_2x2_eco2,exceptions,8
lullaby_top_2x2_eco2,hold_slack_ns,0.086084
lullaby_top_2x2_eco2,max_delays_ns,8.5
lullaby_top_2x2_eco2,period_ns,8.5
lullaby_top_2x2_eco2,power_mw,42.9551
lullaby_top_2x2_eco2,setup_slack_ns,0.993723
lullaby_top_2x2_eco2,synth_cells,5346
lullaby_top_2x2_eco2,timed_endpoints,8715
lullaby_top_2x2_eco2,wire_length_um,952147
lullaby_top_eco2,bench_issue_fill_pct,98.88
lullaby_top_eco2,bench_overrun_samples,0
lullaby_top_eco2,cell_area_um2,172274
lullaby_top_eco2,core_area_um2,6.90146e+06
lullaby_top_eco2,die_area_um2,7.02055e+06
lullaby_top_eco2,excepted_endpoints,18
lullaby_top_eco2,exceptions,8
lullaby_top_eco2,hold_slack_ns,0.081306
lullaby_top_eco2,max_delays_ns,8.5
lullaby_top_eco2,period_ns,8.5
lullaby_top_eco2,power_mw,43.532
lullaby_top_eco2,setup_slack_ns,1.06647
lullaby_top_eco2,synth_cells,5346
lullaby_top_eco2,timed_endpoints,8799
lullaby_top_eco2,wire_length_um,990343
