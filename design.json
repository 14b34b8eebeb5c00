{
  "top": "cal_tracker",
  "files": [
    "rtl/ekf_pkg.sv",
    "rtl/ring_pkg.sv",
    "rtl/cal_clock_gate.sv",
    "rtl/cal_gate_check.sv",
    "rtl/cal_link_state.sv",
    "rtl/cal_reset_ctrl.sv",
    "rtl/cal_reset_sync.sv",
    "rtl/cal_sync.sv",
    "rtl/cap_ram.sv",
    "rtl/cap_read.sv",
    "rtl/cap_write.sv",
    "rtl/corr_accum.sv",
    "rtl/corr_cmul.sv",
    "rtl/corr_engine.sv",
    "rtl/corr_farrow.sv",
    "rtl/corr_out.sv",
    "rtl/corr_power.sv",
    "rtl/corr_weights.sv",
    "rtl/ekf_chain_valid.sv",
    "rtl/ekf_config.sv",
    "rtl/ekf_engine.sv",
    "rtl/ekf_integer.sv",
    "rtl/ekf_issue.sv",
    "rtl/ekf_less.sv",
    "rtl/ekf_operands.sv",
    "rtl/ekf_program.sv",
    "rtl/ekf_regfile.sv",
    "rtl/ekf_sequencer.sv",
    "rtl/ekf_state_port.sv",
    "rtl/fp_add.sv",
    "rtl/fp_booth_mul.sv",
    "rtl/fp_csa.sv",
    "rtl/fp_fma.sv",
    "rtl/fp_from_int.sv",
    "rtl/fp_lzc.sv",
    "rtl/fp_misc.sv",
    "rtl/fp_pack.sv",
    "rtl/fp_recip_seed.sv",
    "rtl/fp_sincos.sv",
    "rtl/fp_to_fixed.sv",
    "rtl/ring_core_port.sv",
    "rtl/ring_frame.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/state_ram.sv",
    "rtl/cal_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "clk_sample",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cal_tracker_tb",
    "files": [
      "tb/cal_tracker_tb_pkg.sv",
      "tb/cal_tracker_west.sv",
      "tb/cal_tracker_east.sv",
      "tb/cal_tracker_ring.sv",
      "tb/cal_tracker_resets.sv",
      "tb/cal_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=capture",
      "+test=numeric",
      "+test=wrap",
      "+test=saturation",
      "+test=workload",
      "+test=ring",
      "+test=reset_sample",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=full",
      "+test=outlier"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cal_tracker_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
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
