{
  "top": "rosetown",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/mbist_collar.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/slice_ctrl.sv",
    "rtl/cfg_decoder.sv",
    "rtl/tower_grid.sv",
    "rtl/carry_save_adder.sv",
    "rtl/coefficient_multiplier.sv",
    "rtl/calib_lane.sv",
    "rtl/sorter.sv",
    "rtl/tx_formatter.sv",
    "rtl/spy_buffer.sv",
    "rtl/list_buffer.sv",
    "rtl/mbist.sv",
    "rtl/tap.sv",
    "rtl/scan_output_mux.sv",
    "rtl/rosetown_core.sv",
    "rtl/rosetown.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "rx_clk",
      "period_ns": 12.903,
      "target_ns": 12.903
    },
    {
      "port": "tap_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rosetown_tb",
    "files": [
      "model/rosetown_model_pkg.sv",
      "tb/rosetown_tb_pkg.sv",
      "tb/tap_driver.sv",
      "tb/tx_monitor.sv",
      "tb/rosetown_scoreboard.sv",
      "tb/rosetown_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=config",
      "+test=sorter",
      "+test=spy",
      "+test=resets",
      "+test=clocks",
      "+test=bist",
      "+test=bist_faults +sram_stuck=u_list_buffer +sram_coupling=g_lane0 +sram_recovery=g_sram0 +sram_last=g_sram2",
      "+test=test_mode",
      "+test=frames",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rosetown_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}