{
  "top": "ssbic",
  "files": [
    "rtl/ssbic_clock_gate.sv",
    "rtl/ssbic_compressor.sv",
    "rtl/ssbic_gain.sv",
    "rtl/ssbic_hilbert.sv",
    "rtl/ssbic_power.sv",
    "rtl/ssbic_lowpass.sv",
    "rtl/ssbic_tile.sv",
    "rtl/ssbic_sync.sv",
    "rtl/ssbic_reset_sync.sv",
    "rtl/ssbic_input.sv",
    "rtl/ssbic_carrier.sv",
    "rtl/ssbic_carry_save.sv",
    "rtl/ssbic_monitor_column.sv",
    "rtl/ssbic_monitor.sv",
    "rtl/ssbic_row_control.sv",
    "rtl/ssbic_wrap.sv",
    "rtl/ssbic_output.sv",
    "rtl/ssbic_commit_sync.sv",
    "rtl/ssbic_snapshot_sync.sv",
    "rtl/ssbic_ring_node.sv",
    "rtl/ssbic_registers.sv",
    "rtl/ssbic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "ssbic_tb",
    "files": [
      "tb/ssbic_model.sv",
      "tb/ssbic_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=gaps +seed=1",
      "+test=commits +seed=1",
      "+test=commits +seed=2",
      "+test=commits +seed=3",
      "+test=monitor +seed=1",
      "+test=monitor +seed=2",
      "+test=ring +seed=1",
      "+test=ring +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ssbic_model.sv",
  "macros": [
    "ssbic_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ssbic.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
