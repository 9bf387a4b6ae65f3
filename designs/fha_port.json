{
  "top": "fha_port",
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
    "rtl/fha_icg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "rx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fha_tb",
    "files": [
      "rtl/fha_top*.sv",
      "rtl/fha_regif*.sv",
      "rtl/fha_cstore*.sv",
      "rtl/fha_expand*.sv",
      "rtl/fha_map*.sv",
      "rtl/fha_sweep*.sv",
      "rtl/fha_recon*.sv",
      "rtl/fha_vout*.sv",
      "rtl/fha_ram_256x128.sv",
      "rtl/fha_clkmux.sv",
      "tb/fha_tb_model.sv",
      "tb/fha_tb_frames.sv",
      "tb/fha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_port0",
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
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fha_port/config.mk",
    "sdc": [
      "constraints/fha_port.func.sdc"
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
