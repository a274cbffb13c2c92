{
  "top": "tile",
  "files": [
    "build/eco/rtl/aiz_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/bypass_cell.sv",
    "build/eco/rtl/track_driver.sv",
    "build/eco/rtl/switch_box.sv",
    "build/eco/rtl/connection_box.sv",
    "build/eco/rtl/lut6_frac.sv",
    "build/eco/rtl/cluster.sv",
    "build/eco/rtl/config_chains.sv",
    "build/eco/rtl/site.sv",
    "build/eco/rtl/tile.sv"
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
      "build/eco/rtl/sync_cell.sv",
      "build/eco/rtl/gray_pointer.sv",
      "build/eco/rtl/crc32_step.sv",
      "build/eco/rtl/input_fifo.sv",
      "build/eco/rtl/output_fifo.sv",
      "build/eco/rtl/stream_input.sv",
      "build/eco/rtl/stream_output.sv",
      "build/eco/rtl/reset_control.sv",
      "build/eco/rtl/run_control.sv",
      "build/eco/rtl/edge_registers.sv",
      "build/eco/rtl/config_controller.sv",
      "build/eco/rtl/fabric.sv",
      "build/eco/tb/fabric_tb_pkg.sv",
      "build/eco/tb/fabric_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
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
  "model": "build/eco/model/fabric_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco/tile.mk",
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
