{
  "top": "grebe_auth",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/port/auth_port.sv",
    "rtl/port/ghash_collect.sv",
    "rtl/port/ghash_lane.sv",
    "rtl/port/ghash_queue.sv",
    "rtl/port/hdr_fetch.sv",
    "rtl/port/install_target.sv",
    "rtl/port/pending_table.sv",
    "rtl/port/port_egress.sv",
    "rtl/port/replay_window.sv",
    "rtl/port/tag_check.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/band_stage.sv",
    "rtl/top/cdc_handshake.sv",
    "rtl/top/grebe_auth.sv",
    "rtl/top/install_engine.sv",
    "rtl/top/stats_arbiter.sv",
    "rtl/top/stats_bank.sv"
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
      "tb/grebe_bench_pkg.sv",
      "tb/grebe_auth_tb.sv"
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
