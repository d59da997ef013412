{
  "top": "grebe_auth",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sram_256x128.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/port/auth_port.sv",
    "build/eco/src/rtl/port/ghash_collect.sv",
    "build/eco/src/rtl/port/ghash_lane.sv",
    "build/eco/src/rtl/port/ghash_queue.sv",
    "build/eco/src/rtl/port/hdr_fetch.sv",
    "build/eco/src/rtl/port/install_target.sv",
    "build/eco/src/rtl/port/pending_table.sv",
    "build/eco/src/rtl/port/port_egress.sv",
    "build/eco/src/rtl/port/replay_window.sv",
    "build/eco/src/rtl/port/tag_check.sv",
    "build/eco/src/rtl/top/ahb_slave.sv",
    "build/eco/src/rtl/top/band_stage.sv",
    "build/eco/src/rtl/top/cdc_handshake.sv",
    "build/eco/src/rtl/top/grebe_auth.sv",
    "build/eco/src/rtl/top/install_engine.sv",
    "build/eco/src/rtl/top/stats_arbiter.sv",
    "build/eco/src/rtl/top/stats_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grebe_auth_tb",
    "files": [
      "build/eco/src/tb/grebe_bench_pkg.sv",
      "build/eco/src/tb/grebe_auth_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=window",
      "+test=replay",
      "+test=install",
      "+test=core_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ahb",
      "+test=ahb +fabric_offset_ns=0.9",
      "+test=stats",
      "+test=random +seed=1",
      "+test=random +seed=2 +resets=1",
      "+test=ahb +reset_late=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/grebe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "auth_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grebe_auth/config.mk",
    "sdc": [
      "constraints/grebe_auth.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Galois/Counter Mode of Operation (GCM)"
    ]
  }
}
