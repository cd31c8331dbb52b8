{
  "top": "fifer_ros",
  "files": [
    "rtl/ros_tables_pkg.sv",
    "rtl/ros_clock_gate.sv",
    "rtl/ros_synchronizer.sv",
    "rtl/ros_reset_sync.sv",
    "rtl/ros_slot_counter.sv",
    "rtl/ros_sram_256x32.sv",
    "rtl/ros_sram_64x64.sv",
    "rtl/ros_prefix_adder.sv",
    "rtl/ros_booth_partial_products.sv",
    "rtl/ros_booth_compressor_tree.sv",
    "rtl/ros_multiplier.sv",
    "rtl/ros_saturating_accumulator.sv",
    "rtl/ros_ring_node.sv",
    "rtl/ros_registers.sv",
    "rtl/ros_settings_sync.sv",
    "rtl/ros_input_buffer.sv",
    "rtl/ros_cohere.sv",
    "rtl/ros_transform_delay_line.sv",
    "rtl/ros_transform_subtractor.sv",
    "rtl/ros_transform_stage.sv",
    "rtl/ros_transform_constant_rotator.sv",
    "rtl/ros_transform_twiddle_rotator.sv",
    "rtl/ros_transform.sv",
    "rtl/ros_spectral_power.sv",
    "rtl/ros_spectral_decision.sv",
    "rtl/ros_spectral.sv",
    "rtl/ros_trip2.sv",
    "rtl/ros_dwell_records.sv",
    "rtl/ros_output.sv",
    "rtl/fifer_ros.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fifer_ros_tb",
    "files": [
      "tb/fifer_ros_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=radar",
      "+test=quarter_idle",
      "+test=random_ready +seed=1",
      "+test=random_valid +seed=1",
      "+test=ring",
      "+test=tags",
      "+test=saturation",
      "+test=reset_main +seed=1",
      "+test=reset_ring +seed=1",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fifer_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwell_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}