{
  "top": "harq_lane",
  "files": [
    "rtl/common/harq_pkg.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/lane_ingress_fifo.sv",
    "rtl/lane/lane_page_ctrl.sv",
    "rtl/lane/lane_unpacker.sv",
    "rtl/lane/lane_decompress.sv",
    "rtl/lane/lane_combiner.sv",
    "rtl/lane/lane_egress.sv",
    "rtl/lane/lane_quantizer.sv",
    "rtl/lane/lane_quant_array.sv",
    "rtl/lane/lane_packer.sv",
    "rtl/lane/lane_codebook.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/harq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_dem",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_lane_tb",
    "files": [
      "model/harq_ref_pkg.sv",
      "tb/lane/harq_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=one_page",
      "+test=stalls",
      "+test=reset_dem",
      "+test=reset_core",
      "+test=regs +then=reset_dem_idle,close_hold",
      "+test=random +seed=1",
      "+test=random +seed=3",
      "+test=random +seed=33",
      "+test=random +seed=68",
      "+test=random +seed=466"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/harq_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/harq_lane.cfg.tcl",
    "sdc": [
      "constraints/harq_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
