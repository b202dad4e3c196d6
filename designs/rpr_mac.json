{
  "top": "rpr_mac",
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
    "rtl/ringlet/rpr_ringlet.sv",
    "rtl/mac/mac_add_buf.sv",
    "rtl/mac/mac_axis_in.sv",
    "rtl/mac/mac_axis_out.sv",
    "rtl/mac/mac_clkrst.sv",
    "rtl/mac/mac_fair_xchg.sv",
    "rtl/mac/mac_rcv_buf.sv",
    "rtl/mac/mac_regs.sv",
    "rtl/mac/mac_ring_master.sv",
    "rtl/mac/rpr_mac.sv"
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
      "port": "r0_rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "r1_rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "r2_rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "r3_rx_clk",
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
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "r0_los",
      "active": "high",
      "sync": false
    },
    {
      "port": "r1_los",
      "active": "high",
      "sync": false
    },
    {
      "port": "r2_los",
      "active": "high",
      "sync": false
    },
    {
      "port": "r3_los",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpr_mac_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "tb/rpr_tb_pkg.sv",
      "tb/rpr_mac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=clock_stop +seed=3",
      "+test=resets +seed=4",
      "+test=fairness +seed=5",
      "+test=registers +seed=6",
      "+test=errors +seed=7",
      "+test=lengths +seed=8",
      "+test=oos +seed=4",
      "+test=copy_burst +seed=10",
      "+test=resets +seed=10 +short_por_n",
      "+test=oos +seed=18"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpr_model/top.py",
  "macros": [
    "rpr_ringlet",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rpr_mac/setup.tcl",
    "sdc": [
      "constraints/rpr_mac.func.sdc"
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
