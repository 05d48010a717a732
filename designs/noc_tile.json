{
  "top": "noc_tile",
  "files": [
    "rtl/noc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/tile_crossbar.sv",
    "rtl/tile_ingress.sv",
    "rtl/tile_registers.sv",
    "rtl/noc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "net_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "ingress_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    }
  ],
  "reset": {
    "port": "net_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ingress_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "noc_tb",
    "files": [
      "rtl/sram_512x32.sv",
      "rtl/stream_buffer.sv",
      "rtl/cfg_port.sv",
      "rtl/cfg_decoder.sv",
      "rtl/carnelian_noc.sv",
      "tb/sram_model.sv",
      "tb/noc_model.sv",
      "tb/noc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=paths",
      "+test=config",
      "+test=teardown",
      "+test=orphan +watchdog_us=2500",
      "+test=reset_net",
      "+test=reset_cluster",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=random_start",
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=lanes"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_nw"
  },
  "spec": "doc/interface.rst",
  "model": "tb/noc_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/noc_tile/config.mk",
    "sdc": [
      "constraints/noc_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
