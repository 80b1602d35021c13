{
  "top": "swb_part",
  "files": [
    "build/eco2/rtl/swb_pkg.sv",
    "build/eco2/rtl/swb_sync.sv",
    "build/eco2/rtl/swb_rst_sync.sv",
    "build/eco2/rtl/swb_clock_gate.sv",
    "build/eco2/rtl/swb_sram_512x64.sv",
    "build/eco2/rtl/swb_ring_node.sv",
    "build/eco2/rtl/swb_capture.sv",
    "build/eco2/rtl/swb_delay_gen.sv",
    "build/eco2/rtl/swb_line_prep.sv",
    "build/eco2/rtl/swb_tx_track.sv",
    "build/eco2/rtl/swb_fetch.sv",
    "build/eco2/rtl/swb_lane.sv",
    "build/eco2/rtl/swb_adder_tree.sv",
    "build/eco2/rtl/swb_part_ctrl.sv",
    "build/eco2/rtl/swb_part_regs.sv",
    "build/eco2/rtl/swb_delay_guard.sv",
    "build/eco2/rtl/swb_hold_status.sv",
    "build/eco2/rtl/swb_part.sv"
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
      "build/eco2/rtl/swb_sched.sv",
      "build/eco2/rtl/swb_combine_stage.sv",
      "build/eco2/rtl/swb_combine.sv",
      "build/eco2/rtl/swb_demod.sv",
      "build/eco2/rtl/swb_iqbuf.sv",
      "build/eco2/rtl/swb_readout.sv",
      "build/eco2/rtl/swb_top_regs.sv",
      "build/eco2/rtl/swb.sv",
      "build/eco2/tb/swb_tb.sv"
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
      "build/eco2/constraints/swb_part_func.sdc"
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
