{
  "top": "duc",
  "files": [
    "rtl/duc_coeffs_pkg.sv",
    "rtl/farrow_pkg.sv",
    "rtl/chan_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/duc.sv",
    "rtl/farrow.sv",
    "rtl/farrow_branch.sv",
    "rtl/farrow_csa_tree.sv",
    "rtl/farrow_delay.sv",
    "rtl/farrow_fifo.sv",
    "rtl/farrow_multiplier.sv",
    "rtl/frame_parser.sv",
    "rtl/hb_engine.sv",
    "rtl/hb_mac.sv",
    "rtl/hb_sched.sv",
    "rtl/lane_align.sv",
    "rtl/lane_rx.sv",
    "rtl/out_stage.sv",
    "rtl/rb_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/rst_tree.sv",
    "rtl/sram_256x64_sp.sv",
    "rtl/sram_64x64_2p.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "lane0_clk",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "lane1_clk",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "lane2_clk",
      "period_ns": 5.12,
      "target_ns": 5.12
    },
    {
      "port": "lane3_clk",
      "period_ns": 5.12,
      "target_ns": 5.12
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duc_tb",
    "files": [
      "tb/duc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rates +seed=2",
      "+test=mixed +seed=3",
      "+test=core_reset +seed=4",
      "+test=lane_reset +seed=5",
      "+test=lane_stop_reset +seed=10",
      "+test=lane_faults +seed=6",
      "+test=registers +seed=7",
      "+test=buffer +seed=8",
      "+test=skew +seed=9",
      "+test=farrow_carry +seed=11",
      "+test=core_reset_bus +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/duc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/duc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
