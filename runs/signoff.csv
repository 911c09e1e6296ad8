name,figure,value
cla_partition,bench_pass_cycles,516
cla_partition,cell_area_um2,122430
cla_partition,core_area_um2,220361
cla_partition,die_area_um2,230261
cla_partition,excepted_endpoints,0
cla_partition,exceptions,3
cla_partition,hold_slack_ns,0.090842
cla_partition,period_ns,12
cla_partition,power_mw,3.33846
cla_partition,setup_slack_ns,0.406738
cla_partition,synth_cells,12618
cla_partition,timed_endpoints,7083
cla_partition,wire_length_um,584488
cla_top,bench_pass_cycles,516
cla_top,cell_area_1_5_um2,223896
cla_top,cell_area_um2,223896
cla_top,core_area_um2,7.33553e+06
cla_top,die_area_um2,7.56537e+06
cla_top,excepted_endpoints,4
cla_top,exceptions,5
cla_top,hold_slack_ns,0.110333
cla_top,max_delays_ns,6
cla_top,period_ns,12
cla_top,power_mw,131.422
cla_top,setup_slack_ns,0.538426
cla_top,synth_cells,7757
cla_top,timed_endpoints,15937
cla_top,wire_length_um,2.61505e+06
eco-count_status,bench_pass_cycles,516
eco-count_status,cell_area_um2,248397
eco-count_status,core_area_um2,7.33553e+06
eco-count_status,die_area_um2,7.56537e+06
eco-count_status,excepted_endpoints,4
eco-count_status,exceptions,5
eco-count_status,hold_slack_ns,0.131417
eco-count_status,max_delays_ns,6
eco-count_status,period_ns,12
eco-count_status,power_mw,133.097
eco-count_status,setup_slack_ns,0.32755
eco-count_status,synth_cells,7877
eco-count_status,timed_endpoints,15917
eco-count_status,wire_length_um,2.62608e+06
eco-discard_flags,bench_pass_cycles,516
eco-discard_flags,cell_area_um2,249492
eco-discard_flags,core_area_um2,7.33553e+06
eco-discard_flags,die_area_um2,7.56537e+06
eco-discard_flags,excepted_endpoints,4
eco-discard_flags,exceptions,5
eco-discard_flags,hold_slack_ns,0.131396
eco-discard_flags,max_delays_ns,6
eco-discard_flags,period_ns,12
eco-discard_flags,power_mw,133.194
eco-discard_flags,setup_slack_ns,0.329182
eco-discard_flags,synth_cells,7855
eco-discard_flags,timed_endpoints,15935
eco-discard_flags,wire_length_um,2.64527e+06
eco-row_changed,bench_pass_cycles,516
eco-row_changed,cell_area_um2,122430
eco-row_changed,core_area_um2,220361
eco-row_changed,die_area_um2,230261
eco-row_changed,excepted_endpoints,0
eco-row_changed,exceptions,3
eco-row_changed,hold_slack_ns,0.090847
eco-row_changed,period_ns,12
eco-row_changed,power_mw,3.3417
eco-row_changed,setup_slack_ns,0.406766
eco-row_changed,synth_cells,12647
eco-row_changed,timed_endpoints,7085
eco-row_changed,wire_length_um,584570
eco-row_changed-top,bench_pass_cycles,516
eco-row_changed-top,cell_area_um2,248397
eco-row_changed-top,core_area_um2,7.33553e+06
eco-row_changed-top,die_area_um2,7.56537e+06
eco-row_changed-top,excepted_endpoints,4
eco-row_changed-top,exceptions,5
eco-row_changed-top,hold_slack_ns,0.131358
eco-row_changed-top,max_delays_ns,6
eco-row_changed-top,period_ns,12
eco-row_changed-top,power_mw,133.133
eco-row_changed-top,setup_slack_ns,0.327438
eco-row_changed-top,synth_cells,7830
eco-row_changed-top,timed_endpoints,15917
eco-row_changed-top,wire_length_um,2.62573e+06
