{
  "top": "rqp_top",
  "files": [
    "rtl/rqp_sync.v",
    "rtl/rqp_clock_gate.v",
    "rtl/rqp_ram_sp.v",
    "rtl/rqp_ram_1r1w.v",
    "rtl/rqp_slice_ctrl.v",
    "rtl/rqp_slice_in.v",
    "rtl/rqp_alloc.v",
    "rtl/rqp_addr.v",
    "rtl/rqp_realign.v",
    "rtl/rqp_wr_skid.v",
    "rtl/rqp_cpl.v",
    "rtl/rqp_cfg.v",
    "rtl/rqp_slice.v",
    "rtl/rqp_reset.v",
    "rtl/rqp_ingress.v",
    "rtl/rqp_desc.v",
    "rtl/rqp_page_table.v",
    "rtl/rqp_dispatch.v",
    "rtl/rqp_merge_pair.v",
    "rtl/rqp_merge_lane.v",
    "rtl/rqp_merge_hold.v",
    "rtl/rqp_merge.v",
    "rtl/rqp_apb.v",
    "rtl/rqp_cdc_bridge.v",
    "rtl/rqp_apb_sequencer.v",
    "rtl/rqp_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rqp_tb",
    "files": [
      "model/rqp_model.sv",
      "tb/rqp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=reset +seed=4",
      "+test=reset +seed=5 +verilator+rand+reset+2",
      "+test=review",
      "+test=corners +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rqp_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "rqp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rqp_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
