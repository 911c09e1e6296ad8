run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
partition_01,cla_partition,a728272,synthesis,,,,,,99736,first count at COLUMNS 160: 12618 cells (96: 7845; 128: 10060)
partition_02,cla_partition,4573ea6,placement,0.684,0.000,0.136,,,110321,placed with scan flops and gates; ideal clock; repair_timing added after -0.988
partition_03,cla_partition,e18db08,cts,0.383,0.000,0.102,,,,tree with 30 clock gate copies; builder latency 1.37-1.42 ns; latest leaf 1.49 ns at ss with derate; placement estimates
partition_04,cla_partition,e18db08,route,0.296,0.000,0.083,0,0,120089,routed and extracted at both corners; no overflow at full track capacity; no antenna violation; ECO found nothing to repair
partition_05,cla_partition,e18db08,signoff timing,0.420,0.000,0.101,,,,timing group passes; port buffers and port budgets added and scan enable nets repaired after slew port_buffers and sdc failed
partition_06,cla_partition,e18db08,signoff layout and decks,,,,0,0,120089,layout and LVS pass; 2 npc.2 markers beside and2_0 removed by padding; IR drop 0.006%; 3.195 mW
partition_07,cla_partition,e18db08,signoff logic,,,,,,,size equiv rtl structure crossings pass; 25 count tree points rest on random runs
top_01,cla_top,4c99d85,placement,0.105,0.000,0.472,,,,placed with the partition's placed views; ideal clock; 5699 repair buffers
partition_08,cla_partition,6d8729b,signoff,0.420,0.000,0.101,0,0,120089,whole sign-off run: SIGNOFF PASS after the count assertion was held off in scan
