{
  "top": "fha_top",
  "files": [
    "rtl/fha_pkg.sv",
    "rtl/fha_port*.sv",
    "rtl/fha_eb.sv",
    "rtl/fha_parser*.sv",
    "rtl/fha_bfp*.sv",
    "rtl/fha_corr*.sv",
    "rtl/fha_grid*.sv",
    "rtl/fha_desc_fifo.sv",
    "rtl/fha_ram_256x64.sv",
    "rtl/fha_regfile_64x64.sv",
    "rtl/fha_sync.sv",
    "rtl/fha_reset_sync.sv",
    "rtl/fha_icg.sv",
    "rtl/fha_top*.sv",
    "rtl/fha_regif*.sv",
    "rtl/fha_cstore*.sv",
    "rtl/fha_expand*.sv",
    "rtl/fha_map*.sv",
    "rtl/fha_sweep*.sv",
    "rtl/fha_recon*.sv",
    "rtl/fha_vout*.sv",
    "rtl/fha_ram_256x128.sv",
    "rtl/fha_clkmux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk4",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk5",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk6",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk7",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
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
    "top": "fha_tb",
    "files": [
      "tb/fha_tb_model.sv",
      "tb/fha_tb_frames.sv",
      "tb/fha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_random +seed=1",
      "+test=backpressure",
      "+test=registers",
      "+test=carriers",
      "+test=widths",
      "+test=window",
      "+test=errors",
      "+test=cplane_burst",
      "+test=pilots",
      "+test=streams"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fha_model.py",
  "macros": [
    "fha_port",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fha_top/config.mk",
    "sdc": [
      "constraints/fha_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211",
      "3GPP TS 36.211",
      "O-RAN Control, User and Synchronization Plane Specification",
      "eCPRI Specification"
    ]
  }
}
