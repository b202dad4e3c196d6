module environment (
  input        rst_n,
  input        hec_swap_off,
  input [10:0] probe_u_tx_sel_index_q,
  input        probe_u_tx_sel_in_frame_q,
  input [2:0]  probe_u_tx_sel_source_q,
  input [6:0]  probe_u_tx_sel_charge_q,
  input [32:0] probe_taken_q
);

  // POWER-ON RESET
  always @* if ($initstate) assume (!rst_n);

  // One copy takes hec_data at the HEC bytes, the other add_data.
  always @* assume (!hec_swap_off);

  // LEMMAS
  // The byte count of a region is the selection's byte index while that
  // region's frame is on the line, and 0 otherwise. An add frame always has
  // its header filled.
  genvar region;
  generate
    for (region = 0; region < 3; region = region + 1) begin : g_region
      wire on_line = probe_u_tx_sel_in_frame_q && (probe_u_tx_sel_source_q == 3 + region);
      always @* if (!$initstate && rst_n) assert (on_line ? probe_taken_q[11*region +: 11] == probe_u_tx_sel_index_q
                                                   : probe_taken_q[11*region +: 11] == 11'd0);
    end
  endgenerate
  always @* if (!$initstate && rst_n && probe_u_tx_sel_in_frame_q && probe_u_tx_sel_source_q >= 3)
    assert (probe_u_tx_sel_charge_q[0]);

endmodule
