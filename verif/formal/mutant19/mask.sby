[tasks]
prove
seen_67

[options]
multiclock on
prove: mode prove
seen_67: mode bmc
seen_67: depth 260

[engines]
prove: abc pdr
seen_67: abc bmc3

[script]
read_verilog -sv sync_bit.sv reset_sync.sv clock_gate.sv clock_gate_cell.sv
read_verilog -sv mac_clkrst.sv mac_fair_xchg.sv
read_verilog -formal -sv mask.sv
seen_67: chparam -set HELD_EDGES 67 mutant19_mask
prep -top mutant19_mask

[files]
../../../rtl/lib/sync_bit.sv
../../../rtl/lib/reset_sync.sv
../../../rtl/lib/clock_gate.sv
../../../rtl/mac/mac_clkrst.sv
../../../rtl/mac/mac_fair_xchg.sv
clock_gate_cell.sv
mask.sv
