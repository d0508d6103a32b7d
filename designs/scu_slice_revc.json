{
  "top": "scu_slice",
  "files": [
    "build/revc/rtl/scu_pkg.sv",
    "build/revc/rtl/scu_clock_gate.sv",
    "build/revc/rtl/scu_sram_256x64.sv",
    "build/revc/rtl/scu_range_test.sv",
    "build/revc/rtl/scu_texel_mul.sv",
    "build/revc/rtl/scu_sample_test.sv",
    "build/revc/rtl/scu_slice_cull.sv",
    "build/revc/rtl/scu_slice_regs.sv",
    "build/revc/rtl/scu_bitmask_writer.sv",
    "build/revc/rtl/scu_replay_reader.sv",
    "build/revc/rtl/scu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "geo_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "geo_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scu_tb",
    "files": [
      "build/revc/rtl/scu_sync.sv",
      "build/revc/rtl/scu_float_to_fixed.sv",
      "build/revc/rtl/scu_front.sv",
      "build/revc/rtl/scu_spine.sv",
      "build/revc/rtl/scu_vis_assembler.sv",
      "build/revc/rtl/scu_batch_ctrl.sv",
      "build/revc/rtl/scu_replay_seq.sv",
      "build/revc/rtl/scu_ahb_slave.sv",
      "build/revc/rtl/scu_reg_bridge.sv",
      "build/revc/rtl/scu_top_regs.sv",
      "build/revc/rtl/scu_reset_pipe.sv",
      "build/revc/rtl/scu_top.sv",
      "build/revc/tb/scu_ref_model.sv",
      "build/revc/tb/scu_tb_common.sv",
      "build/revc/tb/scu_tb_stimulus.sv",
      "build/revc/tb/scu_tb_ahb_master.sv",
      "build/revc/tb/scu_tb_credit_rx.sv",
      "build/revc/tb/scu_tb_scoreboard.sv",
      "build/revc/tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.gen_slice[0].u_slice",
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
      "+test=empty_repeat +seed=1",
      "+test=empty_after_reset +seed=1",
      "+test=empty_early +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/revc/tb/scu_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fast.mk",
    "sdc": [
      "constraints/scu_slice_fast.func.sdc"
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
