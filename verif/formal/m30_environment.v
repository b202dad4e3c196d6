module environment (
  input core_rst_n,
  input src_core_rst_n,
  input src_tx_rst_n,
  input dst_core_rst_n,
  input dst_tx_rst_n
);

  // POWER-ON RESET
  // por_n requests every domain's reset, so the run starts with all five low.
  // After that each reset is free: a domain alone, out of service or por_n
  // again are all among its sequences.
  always @* if ($initstate) assume (!core_rst_n && !src_core_rst_n && !src_tx_rst_n && !dst_core_rst_n && !dst_tx_rst_n);

endmodule
