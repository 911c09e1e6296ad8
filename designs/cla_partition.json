{
  "top": "cla_partition",
  "files": [
    "rtl/cla_pkg.sv",
    "rtl/cla_clock_gate.sv",
    "rtl/cla_lockup_latch.sv",
    "rtl/cla_popcount.sv",
    "rtl/cla_column.sv",
    "rtl/cla_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cla_top_tb",
    "instance": "dut.u_partition_0",
    "files": [
      "rtl/cla_reset_sync.sv",
      "rtl/cla_sram.sv",
      "rtl/cla_bank.sv",
      "rtl/cla_crossbar.sv",
      "rtl/cla_stream_in.sv",
      "rtl/cla_config.sv",
      "rtl/cla_sequencer.sv",
      "rtl/cla_count_sum.sv",
      "rtl/cla_stream_out.sv",
      "rtl/cla_top.sv",
      "tb/cla_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=reset_random +seed=2",
      "+test=edges",
      "+test=stalls",
      "+test=malformed",
      "+test=reset +at=stream_in",
      "+test=reset +at=pass",
      "+test=reset +at=stream_out",
      "+test=stop_rule",
      "+test=workload +passes=8",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cla_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/partition/partition.mk",
    "sdc": [
      "constraints/cla_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
