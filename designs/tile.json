{
  "top": "tile",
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
    "rtl/tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "fabric_tb",
    "files": [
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
      "rtl/fabric.sv",
      "tb/fabric_tb_pkg.sv",
      "tb/fabric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_r0_c0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile_func.sdc"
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
