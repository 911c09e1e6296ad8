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
