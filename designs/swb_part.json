{
  "top": "swb_part",
  "files": [
    "rtl/swb_pkg.sv",
    "rtl/swb_sync.sv",
    "rtl/swb_rst_sync.sv",
    "rtl/swb_clock_gate.sv",
    "rtl/swb_sram_512x64.sv",
    "rtl/swb_ring_node.sv",
    "rtl/swb_capture.sv",
    "rtl/swb_delay_gen.sv",
    "rtl/swb_line_prep.sv",
    "rtl/swb_tx_track.sv",
    "rtl/swb_fetch.sv",
    "rtl/swb_lane.sv",
    "rtl/swb_adder_tree.sv",
    "rtl/swb_part_ctrl.sv",
    "rtl/swb_part_regs.sv",
    "rtl/swb_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "swb_tb",
    "files": [
      "rtl/swb_sched.sv",
      "rtl/swb_combine_stage.sv",
      "rtl/swb_combine.sv",
      "rtl/swb_demod.sv",
      "rtl/swb_iqbuf.sv",
      "rtl/swb_readout.sv",
      "rtl/swb_top_regs.sv",
      "rtl/swb.sv",
      "tb/swb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=steered",
      "+test=window",
      "+test=spacing",
      "+test=drop",
      "+test=backpressure",
      "+test=ring",
      "+test=resets",
      "+test=far",
      "+test=limits",
      "+test=stall"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/swb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swb_part/config.mk",
    "sdc": [
      "constraints/swb_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
