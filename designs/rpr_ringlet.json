{
  "top": "rpr_ringlet",
  "files": [
    "rtl/lib/rpr_pkg.sv",
    "rtl/ringlet/rlt_cfg_pkg.sv",
    "rtl/lib/async_fifo.sv",
    "rtl/lib/cfg_load.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_512x32.sv",
    "rtl/lib/sram_512x64.sv",
    "rtl/lib/stat_sync.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/xing_link.sv",
    "rtl/ringlet/rlt_add_stage.sv",
    "rtl/ringlet/rlt_copy.sv",
    "rtl/ringlet/rlt_fair_cross.sv",
    "rtl/ringlet/rlt_fairness.sv",
    "rtl/ringlet/rlt_ptq.sv",
    "rtl/ringlet/rlt_ring_node.sv",
    "rtl/ringlet/rlt_rx_cross.sv",
    "rtl/ringlet/rlt_rx_if.sv",
    "rtl/ringlet/rlt_rx_parse.sv",
    "rtl/ringlet/rlt_shaper.sv",
    "rtl/ringlet/rlt_stq.sv",
    "rtl/ringlet/rlt_tx.sv",
    "rtl/ringlet/rlt_tx_if.sv",
    "rtl/ringlet/rlt_tx_intake.sv",
    "rtl/ringlet/rlt_tx_sel.sv",
    "rtl/ringlet/rpr_ringlet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "tx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpr_ringlet_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "tb/ringlet/rpr_ringlet_tb_pkg.sv",
      "tb/ringlet/rpr_ringlet_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=6",
      "+test=receive +seed=2",
      "+test=receive +seed=8",
      "+test=ring +seed=3 +ring_head_loss +then_seed=12",
      "+test=resets +seed=4",
      "+test=resets +seed=9",
      "+test=oos +seed=5 +then_seed=3",
      "+test=fairness +seed=6",
      "+test=fairness +seed=13",
      "+test=a0_held +seed=1",
      "+test=line_region +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpr_model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rpr_ringlet/setup.tcl",
    "sdc": [
      "constraints/rpr_ringlet.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 802.17, Resilient Packet Ring Access Method and Physical Layer Specifications",
      "How Many Transmission Selection Algorithms Do We Need? (IEEE 802.1 interim, May 2013)",
      "Conservative mode fairness with co-existing service classes (IEEE 802.17 presentation)"
    ]
  }
}
