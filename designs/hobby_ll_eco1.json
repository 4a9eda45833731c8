{
  "top": "hobby_ll",
  "files": [
    "build/hobby_ll_eco1/src/rtl/hll_pkg.sv",
    "build/hobby_ll_eco1/src/rtl/hll_ack.sv",
    "build/hobby_ll_eco1/src/rtl/hll_clk_mux.sv",
    "build/hobby_ll_eco1/src/rtl/hll_clk_switch.sv",
    "build/hobby_ll_eco1/src/rtl/hll_icg.sv",
    "build/hobby_ll_eco1/src/rtl/hll_mem_retry.sv",
    "build/hobby_ll_eco1/src/rtl/hll_mem_rf128.sv",
    "build/hobby_ll_eco1/src/rtl/hll_mem_rf64.sv",
    "build/hobby_ll_eco1/src/rtl/hll_mesh_rx.sv",
    "build/hobby_ll_eco1/src/rtl/hll_mesh_tx.sv",
    "build/hobby_ll_eco1/src/rtl/hll_queue_data.sv",
    "build/hobby_ll_eco1/src/rtl/hll_queue_hdr.sv",
    "build/hobby_ll_eco1/src/rtl/hll_regs.sv",
    "build/hobby_ll_eco1/src/rtl/hll_reset_sync.sv",
    "build/hobby_ll_eco1/src/rtl/hll_retry.sv",
    "build/hobby_ll_eco1/src/rtl/hll_rotate_pick.sv",
    "build/hobby_ll_eco1/src/rtl/hll_rx_decode.sv",
    "build/hobby_ll_eco1/src/rtl/hll_rx_front.sv",
    "build/hobby_ll_eco1/src/rtl/hll_rx_hdr_stage.sv",
    "build/hobby_ll_eco1/src/rtl/hll_rx_path.sv",
    "build/hobby_ll_eco1/src/rtl/hll_rx_repack.sv",
    "build/hobby_ll_eco1/src/rtl/hll_sync.sv",
    "build/hobby_ll_eco1/src/rtl/hll_tx_crc.sv",
    "build/hobby_ll_eco1/src/rtl/hll_tx_credit.sv",
    "build/hobby_ll_eco1/src/rtl/hll_tx_out.sv",
    "build/hobby_ll_eco1/src/rtl/hll_tx_pack.sv",
    "build/hobby_ll_eco1/src/rtl/hll_tx_path.sv",
    "build/hobby_ll_eco1/src/rtl/hll_tx_stage.sv",
    "build/hobby_ll_eco1/src/rtl/hobby_ll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lnk_f",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_lnk_r",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "clk_mesh",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_lnk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mesh_n",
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
    "top": "hobby_ll_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "models/fakeregfile_128x64.sv",
      "models/fakeregfile_64x64.sv",
      "build/hobby_ll_eco1/src/tb/cells/asap7_cells.sv",
      "build/hobby_ll_eco1/src/tb/hll_tb_pkg.sv",
      "build/hobby_ll_eco1/src/tb/hll_ref_model.sv",
      "build/hobby_ll_eco1/src/tb/hll_peer.sv",
      "build/hobby_ll_eco1/src/tb/hobby_ll_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=ack",
      "+test=crc",
      "+test=reset_link",
      "+test=reset_mesh",
      "+test=reset_cfg",
      "+test=credits",
      "+test=rate",
      "+test=registers",
      "+test=peer_init",
      "+test=window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hll_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_f.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_flit_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Intel QuickPath Interconnect, Hot Chips 21"
    ]
  }
}
