name,figure,value
cla_partition,bench_pass_cycles,516
cla_partition,cell_area_um2,120089
cla_partition,core_area_um2,220361
cla_partition,die_area_um2,230261
cla_partition,excepted_endpoints,0
cla_partition,exceptions,3
cla_partition,hold_slack_ns,0.101191
cla_partition,period_ns,12
cla_partition,power_mw,3.19465
cla_partition,setup_slack_ns,0.420385
cla_partition,synth_cells,12618
cla_partition,timed_endpoints,7015
cla_partition,wire_length_um,583743
cla_top,bench_pass_cycles,516
cla_top,cell_area_um2,229633
cla_top,core_area_um2,7.33553e+06
cla_top,die_area_um2,7.56537e+06
cla_top,excepted_endpoints,4
cla_top,exceptions,5
cla_top,hold_slack_ns,0.122149
cla_top,max_delays_ns,6
cla_top,period_ns,12
cla_top,power_mw,130.821
cla_top,setup_slack_ns,0.442512
cla_top,synth_cells,7880
cla_top,timed_endpoints,15749
cla_top,wire_length_um,2.59799e+06
