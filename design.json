{
  "top": "tfe",
  "files": [
    "rtl/tfe_pkg.sv",
    "rtl/tfe_back_gather.sv",
    "rtl/tfe_fill_queue.sv",
    "rtl/tfe_probe_queue.sv",
    "rtl/tfe_sram_256x64.sv",
    "rtl/tfe_data_stage.sv",
    "rtl/tfe_decode_lane.sv",
    "rtl/tfe_texel_out.sv",
    "rtl/tfe_back.sv",
    "rtl/tfe_clock_gate.sv",
    "rtl/tfe_addr_beat.sv",
    "rtl/tfe_addr_footprint.sv",
    "rtl/tfe_addr_level.sv",
    "rtl/tfe_addr_offset.sv",
    "rtl/tfe_front_queue.sv",
    "rtl/tfe_probe_fix.sv",
    "rtl/tfe_probe_lod.sv",
    "rtl/tfe_probe_step.sv",
    "rtl/tfe_front.sv",
    "rtl/tfe_sram_256x32.sv",
    "rtl/tfe_tag_cache.sv",
    "rtl/tfe_lookup.sv",
    "rtl/tfe_mbist_engine.sv",
    "rtl/tfe_pipe_link.sv",
    "rtl/tfe_pipe.sv",
    "rtl/tfe_reset_sync.sv",
    "rtl/tfe_sync.sv",
    "rtl/tfe_counter_copy.sv",
    "rtl/tfe_sram_2p256x32.sv",
    "rtl/tfe_fill_buffer.sv",
    "rtl/tfe_fill_deliver.sv",
    "rtl/tfe_mbist_ctrl.sv",
    "rtl/tfe_miss_arbiter.sv",
    "rtl/tfe_miss_queue.sv",
    "rtl/tfe_miss_table.sv",
    "rtl/tfe_order_queue.sv",
    "rtl/tfe_regs.sv",
    "rtl/tfe_slot_state.sv",
    "rtl/tfe_strip_miss_out.sv",
    "rtl/tfe_strip.sv",
    "rtl/tfe_strip_reset.sv",
    "rtl/tfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfe_tb",
    "files": [
      "tb/tfe_ref_pkg.sv",
      "tb/tfe_tb_pkg.sv",
      "tb/tfe_tb_l2.sv",
      "tb/tfe_tb_reg_host.sv",
      "tb/tfe_tb_pipes.sv",
      "tb/tfe_tb_model_check.sv",
      "tb/tfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=formats",
      "+test=misses",
      "+test=collisions",
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_traffic",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tfe_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tfe_pipe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
