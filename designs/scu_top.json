{
  "top": "scu_top",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram_256x64.sv",
    "rtl/scu_range_test.sv",
    "rtl/scu_texel_mul.sv",
    "rtl/scu_sample_test.sv",
    "rtl/scu_slice_cull.sv",
    "rtl/scu_slice_regs.sv",
    "rtl/scu_bitmask_writer.sv",
    "rtl/scu_replay_reader.sv",
    "rtl/scu_slice.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_float_to_fixed.sv",
    "rtl/scu_front.sv",
    "rtl/scu_spine.sv",
    "rtl/scu_vis_assembler.sv",
    "rtl/scu_batch_ctrl.sv",
    "rtl/scu_replay_seq.sv",
    "rtl/scu_ahb_slave.sv",
    "rtl/scu_reg_bridge.sv",
    "rtl/scu_top_regs.sv",
    "rtl/scu_reset_pipe.sv",
    "rtl/scu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "geo_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "geo_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scu_tb",
    "files": [
      "tb/scu_ref_model.sv",
      "tb/scu_tb_common.sv",
      "tb/scu_tb_stimulus.sv",
      "tb/scu_tb_ahb_master.sv",
      "tb/scu_tb_credit_rx.sv",
      "tb/scu_tb_scoreboard.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dense_replay +seed=1",
      "+test=short_batches +seed=1",
      "+test=credit_starvation +seed=1",
      "+test=apply_midstream +seed=1",
      "+test=special_values +seed=1",
      "+test=registers +seed=1",
      "+test=resets +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/scu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "scu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/scu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tris_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}