{
  "top": "scu_top",
  "files": [
    "build/revf/rtl/scu_pkg.sv",
    "build/revf/rtl/scu_clock_gate.sv",
    "build/revf/rtl/scu_sram_256x64.sv",
    "build/revf/rtl/scu_range_test.sv",
    "build/revf/rtl/scu_texel_mul.sv",
    "build/revf/rtl/scu_sample_test.sv",
    "build/revf/rtl/scu_slice_cull.sv",
    "build/revf/rtl/scu_slice_regs.sv",
    "build/revf/rtl/scu_bitmask_writer.sv",
    "build/revf/rtl/scu_replay_reader.sv",
    "build/revf/rtl/scu_slice.sv",
    "build/revf/rtl/scu_sync.sv",
    "build/revf/rtl/scu_float_to_fixed.sv",
    "build/revf/rtl/scu_front.sv",
    "build/revf/rtl/scu_spine.sv",
    "build/revf/rtl/scu_vis_assembler.sv",
    "build/revf/rtl/scu_batch_ctrl.sv",
    "build/revf/rtl/scu_replay_seq.sv",
    "build/revf/rtl/scu_ahb_slave.sv",
    "build/revf/rtl/scu_reg_bridge.sv",
    "build/revf/rtl/scu_top_regs.sv",
    "build/revf/rtl/scu_reset_pipe.sv",
    "build/revf/rtl/scu_top.sv"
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
      "build/revf/tb/scu_ref_model.sv",
      "build/revf/tb/scu_tb_common.sv",
      "build/revf/tb/scu_tb_stimulus.sv",
      "build/revf/tb/scu_tb_ahb_master.sv",
      "build/revf/tb/scu_tb_credit_rx.sv",
      "build/revf/tb/scu_tb_scoreboard.sv",
      "build/revf/tb/scu_tb.sv"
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
      "+test=resets +seed=1",
      "+test=apply_write_overlap +seed=1",
      "+test=reset_edge_beat +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/revf/tb/scu_ref_model.sv",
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
