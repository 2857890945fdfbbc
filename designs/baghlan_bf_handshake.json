{
  "top": "baghlan_bf",
  "files": [
    "build/baghlan_bf_handshake/rtl/sram_2p_256x32.sv",
    "build/baghlan_bf_handshake/rtl/sram_1p_256x32.sv",
    "build/baghlan_bf_handshake/rtl/sram_1p_256x64.sv",
    "build/baghlan_bf_handshake/rtl/clock_gate.sv",
    "build/baghlan_bf_handshake/rtl/clock_mux.sv",
    "build/baghlan_bf_handshake/rtl/synchronizer.sv",
    "build/baghlan_bf_handshake/rtl/clock_reset.sv",
    "build/baghlan_bf_handshake/rtl/antenna_input.sv",
    "build/baghlan_bf_handshake/rtl/gridder.sv",
    "build/baghlan_bf_handshake/rtl/fft16.sv",
    "build/baghlan_bf_handshake/rtl/row_pass.sv",
    "build/baghlan_bf_handshake/rtl/column_pass.sv",
    "build/baghlan_bf_handshake/rtl/image_store.sv",
    "build/baghlan_bf_handshake/rtl/tracker.sv",
    "build/baghlan_bf_handshake/rtl/interpolator.sv",
    "build/baghlan_bf_handshake/rtl/requantizer.sv",
    "build/baghlan_bf_handshake/rtl/beam_output.sv",
    "build/baghlan_bf_handshake/rtl/register_port.sv",
    "build/baghlan_bf_handshake/rtl/control_registers.sv",
    "build/baghlan_bf_handshake/rtl/baghlan_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "baghlan_bf_tb",
    "files": [
      "build/baghlan_bf_handshake/tb/baghlan_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=7 +then=handshake_reset",
      "+test=reset_min +seed=11",
      "+test=tables",
      "+test=framing",
      "+test=div_sync +seed=13",
      "+test=tracking",
      "+test=grid_collision",
      "+test=test_mode",
      "+test=double_sync"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/baghlan_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/baghlan_bf/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_image_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
