{
  "top": "auth_port",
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
    "rtl/port/tag_check.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "grebe_auth_tb",
    "files": [
      "rtl/top/ahb_slave.sv",
      "rtl/top/band_stage.sv",
      "rtl/top/cdc_handshake.sv",
      "rtl/top/grebe_auth.sv",
      "rtl/top/install_engine.sv",
      "rtl/top/stats_arbiter.sv",
      "rtl/top/stats_bank.sv",
      "tb/grebe_bench_pkg.sv",
      "tb/grebe_auth_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/auth_port/config.mk",
    "sdc": [
      "constraints/auth_port.func.sdc"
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
