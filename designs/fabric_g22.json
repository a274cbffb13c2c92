{
  "top": "fabric",
  "files": [
    "build/eco12/rtl/aiz_pkg.sv",
    "build/eco12/rtl/clock_gate.sv",
    "build/eco12/rtl/bypass_cell.sv",
    "build/eco12/rtl/track_driver.sv",
    "build/eco12/rtl/switch_box.sv",
    "build/eco12/rtl/connection_box.sv",
    "build/eco12/rtl/lut6_frac.sv",
    "build/eco12/rtl/cluster.sv",
    "build/eco12/rtl/config_chains.sv",
    "build/eco12/rtl/site.sv",
    "build/eco12/rtl/tile.sv",
    "build/eco12/rtl/sync_cell.sv",
    "build/eco12/rtl/gray_pointer.sv",
    "build/eco12/rtl/crc32_step.sv",
    "build/eco12/rtl/input_fifo.sv",
    "build/eco12/rtl/output_fifo.sv",
    "build/eco12/rtl/stream_input.sv",
    "build/eco12/rtl/stream_output.sv",
    "build/eco12/rtl/reset_control.sv",
    "build/eco12/rtl/run_control.sv",
    "build/eco12/rtl/edge_registers.sv",
    "build/eco12/rtl/config_controller.sv",
    "build/eco12/rtl/fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 0.908,
      "target_ns": 0.908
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
      "build/eco12/tb/fabric_tb_pkg.sv",
      "build/eco12/tb/fabric_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco12/tests/cases"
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
  "model": "build/eco12/model/fabric_model.py",
  "macros": [
    "tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/g22/fabric.mk",
    "sdc": [
      "constraints/fabric_func_g11.sdc"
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
