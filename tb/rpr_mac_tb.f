-DFUNCTIONAL
rtl/lib/rpr_pkg.sv
rtl/ringlet/rlt_cfg_pkg.sv
rtl/lib/async_fifo.sv
rtl/lib/cfg_load.sv
rtl/lib/clock_gate.sv
rtl/lib/reset_sync.sv
rtl/lib/sram_512x32.sv
rtl/lib/sram_512x64.sv
rtl/lib/stat_sync.sv
rtl/lib/sync_bit.sv
rtl/lib/xing_link.sv
rtl/ringlet/rlt_add_stage.sv
rtl/ringlet/rlt_copy.sv
rtl/ringlet/rlt_fair_cross.sv
rtl/ringlet/rlt_fairness.sv
rtl/ringlet/rlt_ptq.sv
rtl/ringlet/rlt_ring_node.sv
rtl/ringlet/rlt_rx_cross.sv
rtl/ringlet/rlt_rx_if.sv
rtl/ringlet/rlt_rx_parse.sv
rtl/ringlet/rlt_shaper.sv
rtl/ringlet/rlt_stq.sv
rtl/ringlet/rlt_tx.sv
rtl/ringlet/rlt_tx_if.sv
rtl/ringlet/rlt_tx_intake.sv
rtl/ringlet/rlt_tx_sel.sv
rtl/ringlet/rpr_ringlet.sv
rtl/mac/mac_add_buf.sv
rtl/mac/mac_axis_in.sv
rtl/mac/mac_axis_out.sv
rtl/mac/mac_clkrst.sv
rtl/mac/mac_fair_xchg.sv
rtl/mac/mac_rcv_buf.sv
rtl/mac/mac_regs.sv
rtl/mac/mac_ring_master.sv
rtl/mac/rpr_mac.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tb/rpr_tb_pkg.sv
tb/rpr_mac_tb.sv
