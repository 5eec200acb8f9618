{
  "top": "rse",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/cdc_fifo.sv",
    "rtl/dec_ingress.sv",
    "rtl/src_ring.sv",
    "rtl/cfg_regs.sv",
    "rtl/mv_store.sv",
    "rtl/hint_unit.sv",
    "rtl/token_throttle.sv",
    "rtl/ref_fill.sv",
    "rtl/win_sched.sv",
    "rtl/win_lane.sv",
    "rtl/win_out.sv",
    "rtl/rse.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "dec_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_64x256.v",
      "tb/rse_model_pkg.sv",
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=edges +seed=2",
      "+test=errors +seed=3",
      "+test=full_height +seed=4",
      "+test=range +seed=5",
      "+test=row_turn +seed=6",
      "+test=core_reset +seed=7",
      "+test=dec_reset +seed=8",
      "+test=both_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=flush_reset +seed=10",
      "+test=stress +seed=11",
      "+test=release +seed=15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rse_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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
