{
  "top": "monoceros_rast",
  "files": [
    "rtl/rast_sync.sv",
    "rtl/rast_sync_free.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_mbist_check.sv",
    "rtl/rast_sram_edge.sv",
    "rtl/rast_sram_cell.sv",
    "rtl/rast_divider.sv",
    "rtl/rast_setup_input.sv",
    "rtl/rast_setup_slope.sv",
    "rtl/rast_setup_reader.sv",
    "rtl/rast_setup.sv",
    "rtl/rast_lane_filter.sv",
    "rtl/rast_lane_fifo.sv",
    "rtl/rast_lane_ends.sv",
    "rtl/rast_lane_walker.sv",
    "rtl/rast_lane_accum.sv",
    "rtl/rast_lane_sweep.sv",
    "rtl/rast_lane_spans.sv",
    "rtl/rast_lane.sv",
    "rtl/rast_merge_queue.sv",
    "rtl/rast_merge.sv",
    "rtl/rast_regs.sv",
    "rtl/rast_rev_bit.sv",
    "rtl/rast_apb.sv",
    "rtl/rast_mbist_link.sv",
    "rtl/rast_mbist.sv",
    "rtl/monoceros_rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.417,
      "target_ns": 8.417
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
    "top": "monoceros_rast_tb",
    "files": [
      "tb/monoceros_rast_tb.sv",
      "tb/rast_tb_stream_check.sv",
      "tb/rast_tb_apb_check.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=stalls",
      "+test=fill_rules",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=random_resets",
      "+test=directed",
      "+test=mbist_faults",
      "+test=mbist_start",
      "+test=mbist_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
