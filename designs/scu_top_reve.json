{
  "top": "scu_top",
  "files": [
    "build/reve/rtl/scu_pkg.sv",
    "build/reve/rtl/scu_clock_gate.sv",
    "build/reve/rtl/scu_sram_256x64.sv",
    "build/reve/rtl/scu_range_test.sv",
    "build/reve/rtl/scu_texel_mul.sv",
    "build/reve/rtl/scu_sample_test.sv",
    "build/reve/rtl/scu_slice_cull.sv",
    "build/reve/rtl/scu_slice_regs.sv",
    "build/reve/rtl/scu_bitmask_writer.sv",
    "build/reve/rtl/scu_replay_reader.sv",
    "build/reve/rtl/scu_slice.sv",
    "build/reve/rtl/scu_sync.sv",
    "build/reve/rtl/scu_float_to_fixed.sv",
    "build/reve/rtl/scu_front.sv",
    "build/reve/rtl/scu_spine.sv",
    "build/reve/rtl/scu_vis_assembler.sv",
    "build/reve/rtl/scu_batch_ctrl.sv",
    "build/reve/rtl/scu_replay_seq.sv",
    "build/reve/rtl/scu_ahb_slave.sv",
    "build/reve/rtl/scu_reg_bridge.sv",
    "build/reve/rtl/scu_top_regs.sv",
    "build/reve/rtl/scu_reset_pipe.sv",
    "build/reve/rtl/scu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "geo_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/reve/tb/scu_ref_model.sv",
      "build/reve/tb/scu_tb_common.sv",
      "build/reve/tb/scu_tb_stimulus.sv",
      "build/reve/tb/scu_tb_ahb_master.sv",
      "build/reve/tb/scu_tb_credit_rx.sv",
      "build/reve/tb/scu_tb_scoreboard.sv",
      "build/reve/tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dense_replay +seed=1",
      "+test=short_batches +seed=1",
      "+test=apply_midstream +seed=1",
      "+test=early_release +seed=1",
      "+test=release_gain +seed=1",
      "+test=empty_word_slots +seed=1",
      "+test=empty_apply +seed=1",
      "+test=empty_batch +seed=1",
      "+test=registers +seed=1",
      "+test=apply_write_overlap +seed=1",
      "+test=reset_edge_beat +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/reve/tb/scu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "scu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fast.mk",
    "sdc": [
      "constraints/scu_top_fast.func.sdc"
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
