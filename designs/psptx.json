{
  "top": "psptx",
  "files": [
    "rtl/common/psptx_aes_sbox.sv",
    "rtl/common/psptx_afifo.sv",
    "rtl/common/psptx_clock_mux.sv",
    "rtl/common/psptx_icg.sv",
    "rtl/common/psptx_reset_handshake.sv",
    "rtl/common/psptx_reset_sync.sv",
    "rtl/common/psptx_sram_256x128.sv",
    "rtl/common/psptx_sram_256x34.sv",
    "rtl/common/psptx_sync.sv",
    "rtl/lane/psptx_lane.sv",
    "rtl/lane/psptx_lane_aes.sv",
    "rtl/lane/psptx_lane_crypt.sv",
    "rtl/lane/psptx_lane_framer.sv",
    "rtl/lane/psptx_lane_ghash.sv",
    "rtl/lane/psptx_lane_queue.sv",
    "rtl/lane/psptx_lane_rx.sv",
    "rtl/lane/psptx_lane_tag.sv",
    "rtl/lane/psptx_lane_tx.sv",
    "rtl/top/psptx.sv",
    "rtl/top/psptx_clock_div2_sync.sv",
    "rtl/top/psptx_clocks.sv",
    "rtl/top/psptx_cmac.sv",
    "rtl/top/psptx_egress.sv",
    "rtl/top/psptx_ingress.sv",
    "rtl/top/psptx_keycache.sv",
    "rtl/top/psptx_regs.sv",
    "rtl/top/psptx_reset_edge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "prst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "crst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "arst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psptx_tb",
    "files": [
      "tb/psptx_ref_pkg.sv",
      "tb/psptx_tb_packet_pkg.sv",
      "tb/psptx_tb_axil_master.sv",
      "tb/psptx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=regs",
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_phase",
      "+test=keys",
      "+test=lanes",
      "+test=malformed",
      "+test=iv"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psptx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "psptx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/psptx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
