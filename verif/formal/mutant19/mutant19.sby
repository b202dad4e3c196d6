[tasks]
prove
prove_lane
prove_lane_mask32
prove_lane_mask48
seen_local_mask32
prove_mask16
seen_ratio3
seen_nomask

[options]
multiclock on
prove: mode prove
prove_lane: mode prove
prove_lane_mask32: mode prove
prove_lane_mask48: mode prove
seen_local_mask32: mode prove
prove_mask16: mode prove
seen_ratio3: mode bmc
seen_ratio3: depth 240
seen_nomask: mode bmc
seen_nomask: depth 80

[engines]
prove: abc pdr
prove_lane: abc pdr
prove_lane_mask32: abc pdr
prove_lane_mask48: abc pdr
seen_local_mask32: abc pdr
prove_mask16: abc pdr
seen_ratio3: abc bmc3
seen_nomask: smtbmc yices

[script]
read_verilog -sv sync_bit.sv reset_sync.sv xing_link.sv async_fifo.sv
read_verilog -sv xing_link_mutant19.sv async_fifo_mutant19.sv
read_verilog -formal -sv edge_bounds.sv miter.sv
prove_lane: chparam -set WIDTH 1 mutant19_miter
prove_lane_mask32: chparam -set WIDTH 1 -set MASK_EDGES 32 mutant19_miter
prove_lane_mask48: chparam -set WIDTH 1 -set MASK_EDGES 48 mutant19_miter
seen_local_mask32: chparam -set WIDTH 1 -set MASK_EDGES 32 -set CORE_IN_TX_MOST 16'hFFF2 -set CORE_IN_TX_LEAST 16'h0000 -set TX_IN_CORE_MOST 16'hFFF1 -set TX_IN_CORE_LEAST 16'h0000 mutant19_miter
prove_mask16: chparam -set MASK_EDGES 16 mutant19_miter
seen_ratio3: chparam -set CORE_IN_TX_MOST 16'hFFF3 -set CORE_IN_TX_LEAST 16'h0000 -set TX_IN_CORE_MOST 16'hFFF1 -set TX_IN_CORE_LEAST 16'h0000 mutant19_miter
seen_nomask: chparam -set MASK_EDGES 0 mutant19_miter
prep -top mutant19_miter

[files]
../../../rtl/lib/sync_bit.sv
../../../rtl/lib/reset_sync.sv
../../../rtl/lib/xing_link.sv
../../../rtl/lib/async_fifo.sv
../../../build/mutant19/src/xing_link_mutant19.sv
../../../build/mutant19/src/async_fifo_mutant19.sv
edge_bounds.sv
miter.sv
