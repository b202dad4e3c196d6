module environment (
  input       rst_n,
  input       loaded,
  input       stop,
  input [2:0] add_ready
);

  reg rst_n_q = 1'b0;
  reg loaded_q = 1'b0;

  // POWER-ON RESET
  always @* if ($initstate) assume (!rst_n);

  // LOADED FLAG
  // The transmit domain's loaded flag is cleared by the same reset as the
  // selection and set only by a finished load, so it never falls in between.
  always @* if (!rst_n) assume (!loaded);
`ifndef DROP_LOADED_RULE
  always @* if (!$initstate && rst_n && rst_n_q && loaded_q) assume (loaded);
`endif

  // ADD STAGING
  // The add stage drives out_ready with !stop in its product term, from the
  // same synchronized stop, so no region is ready out of service.
`ifndef DROP_STOP_RULE
  always @* if (stop) assume (add_ready == 3'b000);
`endif

  always @($global_clock) begin
    rst_n_q  <= rst_n;
    loaded_q <= loaded;
  end

endmodule
