{
  "top": "daisy_rdo",
  "files": [
    "rtl/common/rdo_sram_2p_128x64.sv",
    "rtl/common/rdo_sram_1p_128x64.sv",
    "rtl/common/rdo_sram_1p_2048x39.sv",
    "rtl/common/rdo_clock_gate.sv",
    "rtl/lane/rdo_bin_cost.sv",
    "rtl/lane/rdo_bin_emitter.sv",
    "rtl/lane/rdo_binarizer.sv",
    "rtl/lane/rdo_cost_rom.sv",
    "rtl/lane/rdo_ctx_derive.sv",
    "rtl/lane/rdo_decision_fsm.sv",
    "rtl/lane/rdo_dirty_vector.sv",
    "rtl/lane/rdo_lane.sv",
    "rtl/lane/rdo_lane_core.sv",
    "rtl/lane/rdo_lane_front.sv",
    "rtl/lane/rdo_rate_acc.sv",
    "rtl/lane/rdo_residual_template.sv",
    "rtl/lane/rdo_rice_length.sv",
    "rtl/lane/rdo_se_queue.sv",
    "rtl/lane/rdo_snapshot.sv",
    "rtl/lane/rdo_state_update.sv",
    "rtl/lane/rdo_update_loop.sv",
    "rtl/top/daisy_rdo.sv",
    "rtl/top/rdo_axi_slave.sv",
    "rtl/top/rdo_clock_divider.sv",
    "rtl/top/rdo_cmd_unit.sv",
    "rtl/top/rdo_commit_path.sv",
    "rtl/top/rdo_fork_path.sv",
    "rtl/top/rdo_lane_perf.sv",
    "rtl/top/rdo_master_table.sv",
    "rtl/top/rdo_nbr_arbiter.sv",
    "rtl/top/rdo_nbr_store.sv",
    "rtl/top/rdo_regs.sv",
    "rtl/top/rdo_reset_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "daisy_rdo_tb",
    "files": [
      "tb/rdo_tb_pkg.sv",
      "tb/rdo_axi_master.sv",
      "tb/rdo_se_driver.sv",
      "tb/rdo_rate_monitor.sv",
      "tb/daisy_rdo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=kinds",
      "+test=template",
      "+test=hazard",
      "+test=decisions",
      "+test=large",
      "+test=axi_collide",
      "+test=resets +seed=1",
      "+test=phase +seed=1",
      "+test=latency",
      "+test=workload +seed=1",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdo_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_2048x39",
    "rdo_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/daisy_rdo/config.mk",
    "sdc": [
      "constraints/daisy_rdo.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
