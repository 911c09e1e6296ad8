{
  "top": "cla_top",
  "files": [
    "rtl/cla_pkg.sv",
    "rtl/cla_clock_gate.sv",
    "rtl/cla_lockup_latch.sv",
    "rtl/cla_reset_sync.sv",
    "rtl/cla_sram.sv",
    "rtl/cla_bank.sv",
    "rtl/cla_crossbar.sv",
    "rtl/cla_stream_in.sv",
    "rtl/cla_config.sv",
    "rtl/cla_sequencer.sv",
    "rtl/cla_count_sum.sv",
    "rtl/cla_stream_out.sv",
    "rtl/cla_popcount.sv",
    "rtl/cla_column.sv",
    "rtl/cla_partition.sv",
    "rtl/cla_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "cla_top_tb",
    "files": [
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
      "+test=discard",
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
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "cla_partition"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/cla_top.func.sdc"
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
