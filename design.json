{
  "top": "fabric",
  "files": [
    "rtl/aiz_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bypass_cell.sv",
    "rtl/track_driver.sv",
    "rtl/switch_box.sv",
    "rtl/connection_box.sv",
    "rtl/lut6_frac.sv",
    "rtl/cluster.sv",
    "rtl/config_chains.sv",
    "rtl/site.sv",
    "rtl/tile.sv",
    "rtl/sync_cell.sv",
    "rtl/gray_pointer.sv",
    "rtl/crc32_step.sv",
    "rtl/input_fifo.sv",
    "rtl/output_fifo.sv",
    "rtl/stream_input.sv",
    "rtl/stream_output.sv",
    "rtl/reset_control.sv",
    "rtl/run_control.sv",
    "rtl/edge_registers.sv",
    "rtl/config_controller.sv",
    "rtl/fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "noc_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fabric_tb",
    "files": [
      "tb/fabric_tb_pkg.sv",
      "tb/fabric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=config_readback",
      "+test=header_errors",
      "+test=config_between_data",
      "+test=operator_swap",
      "+test=backpressure",
      "+test=fabric_reset",
      "+test=noc_reset",
      "+test=workload",
      "+test=aborted_packet",
      "+test=reset_pulses",
      "+test=random_configs",
      "+test=track_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fabric_model.py",
  "macros": [
    "tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fabric/config.mk",
    "sdc": [
      "constraints/fabric_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_in_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
