{
  "top": "rawson_dma",
  "files": [
    "rtl/rdma_clock_gate.sv",
    "rtl/rdma_cpl_decode.sv",
    "rtl/rdma_ilk_out.sv",
    "rtl/rdma_issuer.sv",
    "rtl/rdma_out_fifo.sv",
    "rtl/rdma_prefetch.sv",
    "rtl/rdma_priority_encoder.sv",
    "rtl/rdma_reg_port.sv",
    "rtl/rdma_regs.sv",
    "rtl/rdma_reorder.sv",
    "rtl/rdma_reorder_banks.sv",
    "rtl/rdma_reset_sync.sv",
    "rtl/rdma_ring.sv",
    "rtl/rdma_rr_arbiter.sv",
    "rtl/rdma_scheduler.sv",
    "rtl/rdma_segmenter.sv",
    "rtl/rdma_sram_2clk.sv",
    "rtl/rdma_sram_sp.sv",
    "rtl/rdma_sync.sv",
    "rtl/rdma_tag_table.sv",
    "rtl/rdma_write_aligner.sv",
    "rtl/rawson_dma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ilk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ilk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rawson_dma_tb",
    "files": [
      "tb/rdma_tb_pkg.sv",
      "tb/rdma_ref_model.sv",
      "tb/rdma_pcie_completer.sv",
      "tb/rdma_doorbell_driver.sv",
      "tb/rdma_reg_master.sv",
      "tb/rdma_ilk_receiver.sv",
      "tb/rdma_xon_driver.sv",
      "tb/rawson_dma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=misaligned +seeds=10",
      "+test=reorder",
      "+test=credit",
      "+test=descriptors",
      "+test=errors",
      "+test=xon +rounds=2",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_ilk",
      "+test=reset_cfg",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rdma_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ilk_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
