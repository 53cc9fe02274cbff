{
  "top": "aubisque",
  "files": [
    "rtl/hsiao_columns_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/secded64_encode.sv",
    "rtl/secded64_decode.sv",
    "rtl/secded32_encode.sv",
    "rtl/secded32_decode.sv",
    "rtl/time_base.sv",
    "rtl/fb_receiver.sv",
    "rtl/serial_multiplier.sv",
    "rtl/state_estimator.sv",
    "rtl/mul_24x16.sv",
    "rtl/divider.sv",
    "rtl/path_stepper.sv",
    "rtl/crossing_solver.sv",
    "rtl/pulse_scheduler.sv",
    "rtl/head.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/async_fifo.sv",
    "rtl/seg_receiver.sv",
    "rtl/seg_writer.sv",
    "rtl/aubisque_core.sv",
    "rtl/aubisque.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "seg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aubisque_tb",
    "files": [
      "tb/aubisque_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slow_pulses",
      "+test=arcs",
      "+test=resets",
      "+test=errors",
      "+test=log",
      "+test=timing",
      "+test=receiver",
      "+test=scan_enable",
      "+test=time_load"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aubisque/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/aubisque.sdc"
    ]
  },
  "goal": {
    "figure": "solve_rate_product",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementing CANopen in hardware"
    ]
  }
}
