{
  "top": "udine_lut",
  "files": [
    "rtl/common/udine_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_mux.sv",
    "rtl/lane/lut_search.sv",
    "rtl/lane/lut_fraction.sv",
    "rtl/lane/lut_corner.sv",
    "rtl/lane/lut_interp.sv",
    "rtl/lane/lut_tables.sv",
    "rtl/lane/lut_bank.sv",
    "rtl/lane/lut_lane.sv",
    "rtl/top/reg_bridge_host.sv",
    "rtl/top/reg_bridge_core.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/download_engine.sv",
    "rtl/top/mbist_controller.sv",
    "rtl/top/frame_stats.sv",
    "rtl/top/udine_lut.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "udine_lut_tb",
    "files": [
      "tb/udine_lut_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=bubbles",
      "+test=burst",
      "+test=edges",
      "+test=midstream",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=registers",
      "+test=random +seed=1",
      "+test=mbist_fault +sram_stuck=u_lane2.g_bank[7].u_bank.g_half[1].u_sram.u_macro +sram_stuck_word=77 +sram_stuck_bit=55 +sram_stuck_value=1 +expect_flag=47"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lut_model.py",
  "macros": [
    "fakeram_256x64",
    "lut_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/udine_lut/config.mk",
    "sdc": [
      "constraints/udine_lut.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gpixel_s",
    "claimed": 4.8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
