{
  "top": "frc",
  "files": [
    "build/eco/src/rtl/ihp/frc_ram_queue.sv",
    "build/eco/src/rtl/ihp/frc_ram_vec.sv",
    "build/eco/src/rtl/ihp/frc_ram_coef.sv",
    "build/eco/src/rtl/ihp/frc_clock_gate.sv",
    "build/eco/src/rtl/ihp/frc_reset_sync.sv",
    "build/eco/src/rtl/frc_field_timer.sv",
    "build/eco/src/rtl/frc_regs.sv",
    "build/eco/src/rtl/frc_seq.sv",
    "build/eco/src/rtl/frc_mv_in.sv",
    "build/eco/src/rtl/frc_win_in.sv",
    "build/eco/src/rtl/frc_blend.sv",
    "build/eco/src/rtl/frc_addr.sv",
    "build/eco/src/rtl/frc_win_rd.sv",
    "build/eco/src/rtl/frc_hinterp.sv",
    "build/eco/src/rtl/frc_coef.sv",
    "build/eco/src/rtl/frc_filter.sv",
    "build/eco/src/rtl/frc_out.sv",
    "build/eco/src/rtl/frc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ctl_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frc_tb",
    "files": [
      "build/eco/src/tests/tb/frc_tb_source.sv",
      "build/eco/src/tests/tb/frc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/frc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst"
    ]
  }
}
