{
  "top": "udine_lut",
  "files": [
    "build/udine_lut_eco2/src/rtl/common/udine_pkg.sv",
    "build/udine_lut_eco2/src/rtl/common/clock_gate.sv",
    "build/udine_lut_eco2/src/rtl/common/sram_clock_gate.sv",
    "build/udine_lut_eco2/src/rtl/common/sram_256x64.sv",
    "build/udine_lut_eco2/src/rtl/common/sync_2ff.sv",
    "build/udine_lut_eco2/src/rtl/common/reset_sync.sv",
    "build/udine_lut_eco2/src/rtl/common/clock_mux.sv",
    "build/udine_lut_eco2/src/rtl/lane/lut_search.sv",
    "build/udine_lut_eco2/src/rtl/lane/lut_fraction.sv",
    "build/udine_lut_eco2/src/rtl/lane/lut_corner.sv",
    "build/udine_lut_eco2/src/rtl/lane/lut_interp.sv",
    "build/udine_lut_eco2/src/rtl/lane/lut_tables.sv",
    "build/udine_lut_eco2/src/rtl/lane/lut_bank.sv",
    "build/udine_lut_eco2/src/rtl/lane/lut_lane.sv",
    "build/udine_lut_eco2/src/rtl/top/reg_bridge_host.sv",
    "build/udine_lut_eco2/src/rtl/top/reg_bridge_core.sv",
    "build/udine_lut_eco2/src/rtl/top/reg_file.sv",
    "build/udine_lut_eco2/src/rtl/top/download_engine.sv",
    "build/udine_lut_eco2/src/rtl/top/mbist_controller.sv",
    "build/udine_lut_eco2/src/rtl/top/frame_stats.sv",
    "build/udine_lut_eco2/src/rtl/top/udine_lut.sv"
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
      "build/udine_lut_eco2/src/tb/udine_lut_tb.sv"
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
