{
  "top": "wfe",
  "files": [
    "rtl/wfe_pkg.sv",
    "rtl/wfe_clock_gate.sv",
    "rtl/wfe_sync.sv",
    "rtl/wfe_reset_sync.sv",
    "rtl/wfe_ingest.sv",
    "rtl/wfe_bank.sv",
    "rtl/wfe_row_reader.sv",
    "rtl/wfe_lane.sv",
    "rtl/wfe_lanes.sv",
    "rtl/wfe_packer.sv",
    "rtl/wfe_length.sv",
    "rtl/wfe_record_buffer.sv",
    "rtl/wfe_aligner.sv",
    "rtl/wfe_out_slice.sv",
    "rtl/wfe_regs.sv",
    "rtl/wfe_ring.sv",
    "rtl/wfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfe_tb",
    "files": [
      "tb/wfe_model_pkg.sv",
      "tb/wfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/port_trace.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backtoback",
      "+test=narrow",
      "+test=outstall",
      "+test=shapes",
      "+test=badbeats",
      "+test=ring",
      "+test=resets",
      "+test=mixed +seed=11 +trace=tests/cases/port_trace.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wfe_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "field_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
