run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
partition_01,cla_partition,a728272,synthesis,,,,,,99736,first count at COLUMNS 160: 12618 cells (96: 7845; 128: 10060)
partition_02,cla_partition,4573ea6,placement,0.684,0.000,0.136,,,110321,placed with scan flops and gates; ideal clock; repair_timing added after -0.988
