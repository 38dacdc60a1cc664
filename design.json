{
  "top": "cuprite_ple",
  "files": [
    "rtl/ple_sync.v",
    "rtl/ple_reset_sync.v",
    "rtl/ple_clock_gate.v",
    "rtl/ple_sram_256x64.v",
    "rtl/ple_sram_256x128.v",
    "rtl/ple_reg_port.v",
    "rtl/ple_regs.v",
    "rtl/ple_sequencer.v",
    "rtl/ple_fill.v",
    "rtl/ple_bank_port.v",
    "rtl/ple_broadcast.v",
    "rtl/ple_lane.v",
    "rtl/ple_compactor.v",
    "rtl/ple_replay.v",
    "rtl/ple_gather.v",
    "rtl/cuprite_ple.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cuprite_ple_tb",
    "files": [
      "tb/cuprite_ple_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=port_resets",
      "+test=clk_reset",
      "+test=cfg_reset",
      "+test=backpressure +seed=1",
      "+test=errors",
      "+test=edges",
      "+test=random +seed=2",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/interface.rst",
  "model": "model/ple_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "build_pairs_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "In Search of the Performance- and Energy-Efficient CNN Accelerators"
    ]
  }
}
