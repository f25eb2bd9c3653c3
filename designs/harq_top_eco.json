{
  "top": "harq_top",
  "files": [
    "build/harq_top_eco/src/rtl/common/harq_pkg.sv",
    "build/harq_top_eco/src/rtl/common/reset_sync.sv",
    "build/harq_top_eco/src/rtl/common/reset_stage.sv",
    "build/harq_top_eco/src/rtl/common/sync_2ff.sv",
    "build/harq_top_eco/src/rtl/common/clock_gate.sv",
    "build/harq_top_eco/src/rtl/common/mem_sp_256x128.sv",
    "build/harq_top_eco/src/rtl/common/mem_sp_256x64.sv",
    "build/harq_top_eco/src/rtl/common/mem_2clk_128x64.sv",
    "build/harq_top_eco/src/rtl/lane/lane_ingress_fifo.sv",
    "build/harq_top_eco/src/rtl/lane/lane_page_ctrl.sv",
    "build/harq_top_eco/src/rtl/lane/lane_unpacker.sv",
    "build/harq_top_eco/src/rtl/lane/lane_decompress.sv",
    "build/harq_top_eco/src/rtl/lane/lane_combiner.sv",
    "build/harq_top_eco/src/rtl/lane/lane_egress.sv",
    "build/harq_top_eco/src/rtl/lane/lane_quantizer.sv",
    "build/harq_top_eco/src/rtl/lane/lane_quant_array.sv",
    "build/harq_top_eco/src/rtl/lane/lane_packer.sv",
    "build/harq_top_eco/src/rtl/lane/lane_codebook.sv",
    "build/harq_top_eco/src/rtl/lane/lane_regs.sv",
    "build/harq_top_eco/src/rtl/lane/harq_lane.sv",
    "build/harq_top_eco/src/rtl/top/top_cdc_fifo.sv",
    "build/harq_top_eco/src/rtl/top/top_bank_pair.sv",
    "build/harq_top_eco/src/rtl/top/top_line_arb.sv",
    "build/harq_top_eco/src/rtl/top/top_read_bcast.sv",
    "build/harq_top_eco/src/rtl/top/top_prefetch_sched.sv",
    "build/harq_top_eco/src/rtl/top/top_staging.sv",
    "build/harq_top_eco/src/rtl/top/top_axi.sv",
    "build/harq_top_eco/src/rtl/top/top_datapath.sv",
    "build/harq_top_eco/src/rtl/top/top_desc_table.sv",
    "build/harq_top_eco/src/rtl/top/top_frame_alloc.sv",
    "build/harq_top_eco/src/rtl/top/top_spill.sv",
    "build/harq_top_eco/src/rtl/top/top_grant.sv",
    "build/harq_top_eco/src/rtl/top/top_regs.sv",
    "build/harq_top_eco/src/rtl/top/top_ahb.sv",
    "build/harq_top_eco/src/rtl/top/harq_top.sv"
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
      "build/harq_top_eco/src/model/harq_ref_pkg.sv",
      "build/harq_top_eco/src/tb/top/top_tb_pkg.sv",
      "build/harq_top_eco/src/tb/top/top_tb_ahb_master.sv",
      "build/harq_top_eco/src/tb/top/top_tb_axi_memory.sv",
      "build/harq_top_eco/src/tb/top/top_tb_dec_checker.sv",
      "build/harq_top_eco/src/tb/top/top_tb_grant_driver.sv",
      "build/harq_top_eco/src/tb/top/top_tb_llr_driver.sv",
      "build/harq_top_eco/src/tb/top/harq_top_tb.sv"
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
      "+test=reset_fab +then=prefetch_order",
      "+test=axi_errors +then=grant_deadlines",
      "+test=page_races +then=reset_dem",
      "+test=random +seed=28 +then=grant_burst",
      "+test=codebook +then=aligned_retx",
      "+test=hint_reuse +then=reserve_recheck",
      "+test=fetch_regrant +then=aligned_retx",
      "+test=aligned_retx +then=release_peak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/harq_top_eco/src/model/harq_ref_pkg.sv",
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
