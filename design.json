{
  "top": "carnelian_noc",
  "files": [
    "rtl/noc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/tile_crossbar.sv",
    "rtl/tile_ingress.sv",
    "rtl/tile_registers.sv",
    "rtl/noc_tile.sv",
    "rtl/sram_512x32.sv",
    "rtl/stream_buffer.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_decoder.sv",
    "rtl/carnelian_noc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "net_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "cluster_nw_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "cluster_ne_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "cluster_se_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "cluster_sw_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "net_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cluster_nw_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cluster_ne_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cluster_se_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cluster_sw_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "noc_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/noc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "noc_tile"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/carnelian_noc/config.mk",
    "sdc": [
      "constraints/carnelian_noc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
