// -----------------------------------------------------------------------------
// dme_reset_sync.sv : reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module dme_reset_sync (
  input  logic  clk,
  input  logic  rst_n_in,
  input  logic  test_mode,
  output logic  rst_n_out
);

  logic released;

  // Asserted at once, released on the second edge
  dme_sync u_sync (
    .clk      (clk),
    .rst_n    (rst_n_in),
    .data_in  (1'b1),
    .data_out (released)
  );

  // Scan shift takes the pin straight to the flops
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
