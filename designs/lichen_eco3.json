{
  "top": "lichen",
  "files": [
    "rtl/lichen_pkg.sv",
    "rtl/lib_*.sv",
    "rtl/chan.sv",
    "rtl/rx_*.sv",
    "rtl/tx_*.sv",
    "build/eco3/rtl/lichen.sv",
    "build/eco3/rtl/top_credit.sv",
    "rtl/top_delivery.sv",
    "rtl/top_read_xbar.sv",
    "rtl/top_regs.sv",
    "rtl/top_reorder_store.sv",
    "rtl/top_retx_store.sv",
    "rtl/top_rx.sv",
    "rtl/top_scheduler.sv",
    "rtl/top_segmenter.sv",
    "rtl/top_tx.sv",
    "rtl/top_tx_input.sv",
    "rtl/top_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lichen_tb",
    "files": [
      "build/eco3/tb/lichen_ref_pkg.sv",
      "tb/clock_source.sv",
      "tb/phy_model.sv",
      "build/eco3/tb/lichen_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=single_class",
      "+test=low_credit",
      "+test=bit_errors",
      "+test=reset_core",
      "+test=reset_lanes",
      "+test=register_port",
      "+test=marker_error",
      "+test=stale_blocks",
      "+test=lane_skew",
      "+test=return_outage",
      "+test=long_flight"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/tb/lichen_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "sdc/lichen_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
