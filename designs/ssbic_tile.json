{
  "top": "ssbic_tile",
  "files": [
    "rtl/ssbic_clock_gate.sv",
    "rtl/ssbic_compressor.sv",
    "rtl/ssbic_gain.sv",
    "rtl/ssbic_hilbert.sv",
    "rtl/ssbic_power.sv",
    "rtl/ssbic_lowpass.sv",
    "rtl/ssbic_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssbic_tile_tb",
    "files": [
      "tb/ssbic_model.sv",
      "tb/ssbic_tile_model.sv",
      "tb/ssbic_tile_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=5 +cycles=20000",
      "+test=spans +seed=1 +cycles=40000",
      "+test=spans +seed=2 +tile_first=1 +cycles=40000",
      "+test=resets +seed=3 +cycles=40000 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=4 +tile_first=1 +cycles=40000",
      "+test=scan_en +seed=6 +cycles=40000",
      "+test=scan_en +seed=7 +tile_first=1 +cycles=40000"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ssbic_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/ssbic_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
