{
  "top": "chan",
  "files": [
    "rtl/lichen_pkg.sv",
    "rtl/lib_clock_gate.sv",
    "rtl/lib_clock_mux.sv",
    "rtl/lib_reset_sync.sv",
    "rtl/lib_sync.sv",
    "rtl/lib_sync_bus.sv",
    "rtl/chan.sv",
    "rtl/rx_*.sv",
    "rtl/tx_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lichen_tb",
    "files": [
      "rtl/lib_sram_128x64.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/lichen.sv",
      "rtl/top_*.sv",
      "tb/lichen_ref_pkg.sv",
      "tb/clock_source.sv",
      "tb/phy_model.sv",
      "tb/lichen_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_chan_0",
    "plusargs": [
      "+test=workload",
      "+test=single_class",
      "+test=low_credit",
      "+test=bit_errors",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_cfg",
      "+test=registers",
      "+test=marker_error",
      "+test=stale_blocks",
      "+test=lane_skew"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lichen_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "sdc/chan_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
