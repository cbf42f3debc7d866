{
  "top": "psptx_lane",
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
    "rtl/lane/psptx_lane_tx.sv"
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
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psptx_lane_tb",
    "files": [
      "tb/psptx_ref_pkg.sv",
      "tb/psptx_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frames +seed=1",
      "+test=frames +seed=2 +phase_ps=250",
      "+test=keys +seed=1",
      "+test=malformed +seed=1",
      "+test=link_stop +seed=1",
      "+test=link_stop +seed=2",
      "+test=credits +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=workload +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psptx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/psptx_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
