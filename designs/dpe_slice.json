{
  "top": "dpe_slice",
  "files": [
    "rtl/dpe_pkg.sv",
    "rtl/dpe_copy.sv",
    "rtl/dpe_drain.sv",
    "rtl/dpe_icg.sv",
    "rtl/dpe_parse.sv",
    "rtl/dpe_slice.sv",
    "rtl/dpe_wbank.sv",
    "rtl/dpe_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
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
      "rtl/dpe_collect.sv",
      "rtl/dpe_ctl.sv",
      "rtl/dpe_fetch.sv",
      "rtl/dpe_intake.sv",
      "rtl/dpe_sp_ram.sv",
      "rtl/dpe_sync.sv",
      "rtl/dpe_top.sv",
      "tb/dpe_probe.sv",
      "tb/dpe_tb_pkg.sv",
      "tb/dpe_axil_master.sv",
      "tb/dpe_page_memory.sv",
      "tb/dpe_tb.sv"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpe_slice/config.mk",
    "sdc": [
      "constraints/dpe_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TClink, Tx fixed-phase clock-domain crossing (mesochronous transfer)"
    ]
  }
}
