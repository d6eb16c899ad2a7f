{
  "top": "dpe_top",
  "files": [
    "rtl/dpe_pkg.sv",
    "rtl/dpe_collect.sv",
    "rtl/dpe_copy.sv",
    "rtl/dpe_ctl.sv",
    "rtl/dpe_drain.sv",
    "rtl/dpe_fetch.sv",
    "rtl/dpe_icg.sv",
    "rtl/dpe_intake.sv",
    "rtl/dpe_parse.sv",
    "rtl/dpe_slice.sv",
    "rtl/dpe_sp_ram.sv",
    "rtl/dpe_sync.sv",
    "rtl/dpe_top.sv",
    "rtl/dpe_wbank.sv",
    "rtl/dpe_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpe_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long_match",
      "+test=drain",
      "+test=merged",
      "+test=race",
      "+test=cases",
      "+test=errors",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=backpressure",
      "+test=resources",
      "+test=axil"
    ],
    "files": [
      "tb/dpe_probe.sv",
      "tb/dpe_tb_pkg.sv",
      "tb/dpe_axil_master.sv",
      "tb/dpe_page_memory.sv",
      "tb/dpe_tb.sv"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "dpe_slice",
    "fakeregfile_64x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpe_top/config.mk",
    "sdc": [
      "constraints/dpe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_page_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TClink, Tx fixed-phase clock-domain crossing (mesochronous transfer)"
    ]
  }
}
