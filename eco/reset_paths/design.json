{
  "top": "cuprite_ple",
  "files": [
    "build/eco/replay_cycles/rtl/ple_sync.v",
    "build/eco/replay_cycles/rtl/ple_reset_sync.v",
    "build/eco/replay_cycles/rtl/ple_clock_gate.v",
    "build/eco/replay_cycles/rtl/ple_sram_256x64.v",
    "build/eco/replay_cycles/rtl/ple_sram_256x128.v",
    "build/eco/replay_cycles/rtl/ple_reg_port.v",
    "build/eco/replay_cycles/rtl/ple_regs.v",
    "build/eco/replay_cycles/rtl/ple_sequencer.v",
    "build/eco/replay_cycles/rtl/ple_fill.v",
    "build/eco/replay_cycles/rtl/ple_bank_port.v",
    "build/eco/replay_cycles/rtl/ple_broadcast.v",
    "build/eco/replay_cycles/rtl/ple_lane.v",
    "build/eco/replay_cycles/rtl/ple_compactor.v",
    "build/eco/replay_cycles/rtl/ple_replay.v",
    "build/eco/replay_cycles/rtl/ple_gather.v",
    "build/eco/replay_cycles/rtl/cuprite_ple.v"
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
      "build/eco/replay_cycles/tb/cuprite_ple_tb.sv"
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
      "+test=random +seed=7",
      "+test=saturation"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/replay_cycles/model/ple_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "eco/reset_paths/func.sdc"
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
