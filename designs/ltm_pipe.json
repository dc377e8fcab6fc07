{
  "top": "ltm_pipe",
  "files": [
    "rtl/ltm_pkg.sv",
    "rtl/ltm_sram_256x128.sv",
    "rtl/ltm_clock_gate.sv",
    "rtl/ltm_sync.sv",
    "rtl/ltm_reset_sync.sv",
    "rtl/ltm_delay.sv",
    "rtl/ltm_pix_in.sv",
    "rtl/ltm_log_lum.sv",
    "rtl/ltm_window.sv",
    "rtl/ltm_lerp.sv",
    "rtl/ltm_interp.sv",
    "rtl/ltm_exp.sv",
    "rtl/ltm_color.sv",
    "rtl/ltm_read_queue.sv",
    "rtl/ltm_bank_ctrl.sv",
    "rtl/ltm_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ltm_top_tb",
    "files": [
      "rtl/ltm_gs_rx.sv",
      "rtl/ltm_staging.sv",
      "rtl/ltm_curve.sv",
      "rtl/ltm_blend_fifo.sv",
      "rtl/ltm_blend_lane.sv",
      "rtl/ltm_blend.sv",
      "rtl/ltm_grid_port.sv",
      "rtl/ltm_regfile.sv",
      "rtl/ltm_ahb_slave.sv",
      "rtl/ltm_xbus.sv",
      "rtl/ltm_irq.sv",
      "rtl/ltm_top.sv",
      "tb/ltm_tb_pkg.sv",
      "tb/ltm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "seconds": 40,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=blend_in_video",
      "+test=commit_timing",
      "+test=grid_overwrite",
      "+test=register_order",
      "+test=enable",
      "+test=blend_step",
      "+test=framing",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ltm_pipe/config.mk",
    "sdc": [
      "constraints/ltm_pipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
