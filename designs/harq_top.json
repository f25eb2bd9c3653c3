{
  "top": "harq_top",
  "files": [
    "rtl/common/harq_pkg.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_stage.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/mem_sp_256x128.sv",
    "rtl/common/mem_sp_256x64.sv",
    "rtl/common/mem_2clk_128x64.sv",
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
    "rtl/lane/harq_lane.sv",
    "rtl/top/top_cdc_fifo.sv",
    "rtl/top/top_bank_pair.sv",
    "rtl/top/top_line_arb.sv",
    "rtl/top/top_read_bcast.sv",
    "rtl/top/top_prefetch_sched.sv",
    "rtl/top/top_staging.sv",
    "rtl/top/top_axi.sv",
    "rtl/top/top_datapath.sv",
    "rtl/top/top_desc_table.sv",
    "rtl/top/top_frame_alloc.sv",
    "rtl/top/top_spill.sv",
    "rtl/top/top_grant.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_ahb.sv",
    "rtl/top/harq_top.sv"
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
    },
    {
      "port": "clk_axi",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_top_tb",
    "files": [
      "model/harq_ref_pkg.sv",
      "tb/top/top_tb_pkg.sv",
      "tb/top/top_tb_ahb_master.sv",
      "tb/top/top_tb_axi_memory.sv",
      "tb/top/top_tb_dec_checker.sv",
      "tb/top/top_tb_grant_driver.sv",
      "tb/top/top_tb_llr_driver.sv",
      "tb/top/harq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +then=aligned_retx",
      "+test=beyond +then=aligned_retx",
      "+test=reset_axi +then=reset_core",
      "+test=one_page +then=aligned_retx",
      "+test=reset_fab +then=prefetch_order,reg_reset_read",
      "+test=axi_errors +then=grant_deadlines,reset_dem_idle",
      "+test=page_races +then=reset_dem",
      "+test=random +seed=28 +then=grant_burst",
      "+test=codebook +then=aligned_retx",
      "+test=hint_reuse +then=reserve_recheck,retry_sweep",
      "+test=fetch_regrant +then=aligned_retx",
      "+test=aligned_retx +then=release_peak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/harq_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "harq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/harq_top.cfg.tcl",
    "sdc": [
      "constraints/harq_top.func.sdc"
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
