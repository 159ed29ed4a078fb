{
  "top": "hdma",
  "files": [
    "rtl/hdma_sync.sv",
    "rtl/hdma_reset_sync.sv",
    "rtl/hdma_clock_gate.sv",
    "rtl/hdma_sram.sv",
    "rtl/hdma_intake.sv",
    "rtl/hdma_accumulator.sv",
    "rtl/hdma_block_slot.sv",
    "rtl/hdma_packer.sv",
    "rtl/hdma_coder.sv",
    "rtl/hdma_compressor.sv",
    "rtl/hdma_stream_fifo.sv",
    "rtl/hdma_lane.sv",
    "rtl/hdma_frame_ctrl.sv",
    "rtl/hdma_prefetch.sv",
    "rtl/hdma_scheduler.sv",
    "rtl/hdma_core_regs.sv",
    "rtl/hdma_apb_regs.sv",
    "rtl/hdma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdma_tb",
    "files": [
      "tb/hdma_tb_pkg.sv",
      "model/hdma_model.sv",
      "tb/hdma_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=packer",
      "+test=mixed",
      "+test=saturation",
      "+test=frame_sync",
      "+test=credits",
      "+test=mode",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hdma_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hdma_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}