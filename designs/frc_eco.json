{
  "top": "frc",
  "files": [
    "build/eco/src/rtl/sky130/frc_ram_queue.sv",
    "build/eco/src/rtl/sky130/frc_ram_vec.sv",
    "build/eco/src/rtl/sky130/frc_ram_coef.sv",
    "build/eco/src/rtl/sky130/frc_clock_gate.sv",
    "build/eco/src/rtl/sky130/frc_reset_sync.sv",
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
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=out_backpressure",
      "+test=clamps",
      "+test=table_reload",
      "+test=early_header_idle",
      "+test=stripe_edges",
      "+test=odd_width",
      "+test=stripe_caches",
      "+test=random_stalls",
      "+test=geometry_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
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
