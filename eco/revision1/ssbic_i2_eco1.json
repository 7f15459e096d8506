{
  "top": "ssbic",
  "files": [
    "build/eco1/source/rtl/ssbic_clock_gate.sv",
    "build/eco1/source/rtl/ssbic_compressor.sv",
    "build/eco1/source/rtl/ssbic_gain.sv",
    "build/eco1/source/rtl/ssbic_hilbert.sv",
    "build/eco1/source/rtl/ssbic_power.sv",
    "build/eco1/source/rtl/ssbic_lowpass.sv",
    "build/eco1/source/rtl/ssbic_tile.sv",
    "build/eco1/source/rtl/ssbic_sync.sv",
    "build/eco1/source/rtl/ssbic_reset_sync.sv",
    "build/eco1/source/rtl/ssbic_input.sv",
    "build/eco1/source/rtl/ssbic_carrier.sv",
    "build/eco1/source/rtl/ssbic_carry_save.sv",
    "build/eco1/source/rtl/ssbic_monitor_column.sv",
    "build/eco1/source/rtl/ssbic_monitor.sv",
    "build/eco1/source/rtl/ssbic_row_control.sv",
    "build/eco1/source/rtl/ssbic_wrap.sv",
    "build/eco1/source/rtl/ssbic_output.sv",
    "build/eco1/source/rtl/ssbic_commit_sync.sv",
    "build/eco1/source/rtl/ssbic_snapshot_sync.sv",
    "build/eco1/source/rtl/ssbic_ring_node.sv",
    "build/eco1/source/rtl/ssbic_registers.sv",
    "build/eco1/source/rtl/ssbic.sv"
  ],
  "inc": [],
  "defines": {
    "SSBIC_ITERATIONS": 2
  },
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
      "build/eco1/source/tb/ssbic_model.sv",
      "build/eco1/source/tb/ssbic_tb.sv"
    ],
    "inc": [
      "build/eco1/source/rtl"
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
  "model": "build/eco1/source/tb/ssbic_model.sv",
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
